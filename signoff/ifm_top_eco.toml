include = "signoff/ifm_top_eco.limits.toml"
design  = "build/eco/design.json"
patience = 3

# Release 2.2: the CONTROL register made as a metal-only ECO on the routed
# top of the 2.2 base. The sources are the patched copy that make eco-src
# writes under build/eco, and the layout is the ECO stage's.
[files]
synth = "build/eco/ifm_top/1_synth.v"
def   = "build/eco/ifm_top/6_final.def"
gds   = "build/eco/ifm_top/6_final.gds"

[[macro]]
name  = "fakeram_256x64"

[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco/src/tb/models/fakeram7_128x64.v"]

[[macro]]
name = "ifm_lane"
lef  = "build/ifm_lane/abstract/ifm_lane.lef"
gds  = "build/ifm_lane/6_final.gds"
lib  = { slow = "build/ifm_lane/abstract/ifm_lane_ss.lib", typical = "build/ifm_lane/abstract/ifm_lane_tt.lib", fast = "build/ifm_lane/abstract/ifm_lane_ff.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/ifm_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ifm_top_shift.sdc"]

# Scan ports, and every port in the shift mode, keep the budgets of the
# neighbouring functional ports.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.325]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.325]

[[timing.port]]
name      = ["rfft_*", "tile_*", "rep_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.325]

[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow"

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_sync.g_stage[*].u_flop"]
modes  = ["func"]
reason = "asynchronous core reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.u_sync.g_stage[*].u_flop"]
modes  = ["func"]
reason = "asynchronous register-port reset pin into its two-stage synchronizer"

# The core's copy of the register-port reset pin, in three spare flops from
# spare_regs_SDFHx1_1
[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["spare_regs_SDFHx1_1"]
stages = 3
modes  = ["func"]
reason = "asynchronous register-port reset pin into the core's three-stage synchronizer, which holds off register accesses while the pin is low"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_reg_port.core_ack"]
reason = "four-phase request and acknowledge levels between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_we", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
to     = ["u_reg_port.access_we", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "access fields held in reg_clk registers while the request level is high; the core loads them after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.core_read_data"]
to     = ["u_reg_port.read_data"]
reason = "read data held in clk registers while the acknowledge level is high; the reg_clk side loads it after its synchronized acknowledge rises"

# Resets while the clock gates are closed, with an access on every port in
# the first cycle after each reset ends, a threshold change between two
# frames that only the first floor of the second frame can show, and the
# second seed of reset_reg, which leaves the bench's twelve runs to make
# room for the bypass case
[[extra_bench]]
top       = "ifm_top_tb"
files     = ["build/eco/src/tb/ifm_top_tb.sv"]
timescale = "1ns/1ps"
defines   = { CASES_DIR = "\"build/eco/src/tests/cases/\"" }
plusargs  = ["+test=reset_idle", "+test=threshold_first", "+test=reset_reg +seed=4"]

# ----------------------------------------------------------------------------
# Frozen start: the routed top of the base
# ----------------------------------------------------------------------------
# The ECO may only connect spare cells on M2 to M5. Every cell keeps its
# master and place, fill included, the clock tree its cells and sinks, and
# every layer above M5 with the vias that touch it its wiring. The start is
# the base's DEF, since the sign-off's reader does not take the flow's
# newer database schema (0.139 against 0.129).
[frozen]
start  = "build/ifm_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only change: the same cells in the same places, new connections on M2 to M5 only"

# ----------------------------------------------------------------------------
# Own targets of the ECO
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 300

# Power goals of release 2.1, which the spares and the ECO must still meet.
# Typical corner, the testbench workload, 800 ps.
[[goal]]
figure = "power_mw"
max    = 212.0

[[goal]]
figure = "standard_cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 18.5

# ----------------------------------------------------------------------------
# Hand-off views of the released top, committed copies against make handoff
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/ifm_top_gds_manifest.txt"
built     = "build/handoff/ifm_top_gds_manifest.txt"

[[rebuilt]]
committed = "handoff/ifm_top_tap_report.txt"
built     = "build/handoff/ifm_top_tap_report.txt"

[[rebuilt]]
committed = "handoff/ifm_lane_budgets.txt"
built     = "build/handoff/ifm_lane_budgets.txt"

[[rebuilt]]
committed = "handoff/ifm_top_spares.txt"
built     = "build/handoff/ifm_top_spares.txt"
