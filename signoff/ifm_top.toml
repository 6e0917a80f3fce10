include = "signoff/ifm_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/ifm_top/1_synth.v"
def   = "build/ifm_top/6_final.def"
gds   = "build/ifm_top/6_final.gds"

[[macro]]
name  = "fakeram_256x64"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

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
# the first cycle after each reset ends, and a threshold change between two
# frames that only the first floor of the second frame can show
[[extra_bench]]
top       = "ifm_top_tb"
files     = ["tb/ifm_top_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=reset_idle", "+test=threshold_first"]

# ----------------------------------------------------------------------------
# Power goals of release 2.1
# ----------------------------------------------------------------------------
# Typical corner, the testbench workload, 800 ps: the block, each partition copy counted at its own run. The standard
# cells' share stands apart, because most of the total saving rests on the
# kit's SRAM model, which charges an idle clock edge like an access.
[[goal]]
figure = "power_mw"
max    = 212.0

[[goal]]
figure = "standard_cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 18.5

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The top that is handed off is the ECO'd one of release 2.2, so its views
# are compared with their committed copies by signoff/ifm_top_eco.toml.

# ----------------------------------------------------------------------------
# Faults the own checks must catch
# ----------------------------------------------------------------------------
# Design faults, each caught by the bench
[[fault]]
name  = "count_frame"
patch = "tests/faults/count_frame.patch"
fails = "bench"

[[fault]]
name  = "bank_skew"
patch = "tests/faults/bank_skew.patch"
fails = "bench"

[[fault]]
name  = "chain_hop"
patch = "tests/faults/chain_hop.patch"
fails = "bench"

[[fault]]
name  = "long_run"
patch = "tests/faults/long_run.patch"
fails = "bench"

# SRAM clocks without an access, caught by the wrappers' assertions
[[fault]]
name  = "bank_clock_open"
patch = "tests/faults/bank_clock_open.patch"
fails = "bench"

[[fault]]
name  = "flag_clock_open"
patch = "tests/faults/flag_clock_open.patch"
fails = "bench"

# Four-state simulation after reset
[[fault]]
name    = "head_reset"
patch   = "tests/faults/head_reset.patch"
command = "make x-after-reset"
says    = "FAIL  x_after_reset"

# Scan shift through the top's chains
[[fault]]
name    = "top_scan_chain"
build   = "python3 tests/faults/scan_cut.py --pin SI build/ifm_top/6_final.v"
command = "make scan-shift-top"
says    = "FAIL  scan_chains"
needs   = ["build/ifm_top/6_final.v", "build/ifm_lane/6_final.v"]

[[fault]]
name    = "top_scan_enable"
build   = "python3 tests/faults/scan_cut.py --pin SE build/ifm_top/6_final.v"
command = "make scan-shift-top"
says    = "FAIL  scan_shift"
needs   = ["build/ifm_top/6_final.v", "build/ifm_lane/6_final.v"]

# Flat checks over both levels
[[fault]]
name    = "tap_arm"
build   = "make -f tests/faults/faults.mk fault-tap-arm"
command = "make clock-targets"
says    = "FAIL  tap_spread"
needs   = ["build/ifm_top/6_final.odb", "build/ifm_lane/6_final.odb", "build/ifm_lane/abstract/ifm_lane_ss.lib",
           "build/ifm_lane/abstract/ifm_lane_ff.lib", "build/checks/flat/ifm_top.v", "build/checks/flat/ifm_top.spef",
           "build/checks/flat/ifm_lane.v", "build/checks/flat/ifm_lane.spef"]

[[fault]]
name    = "tap_arm_report"
build   = "make -f tests/faults/faults.mk fault-tap-arm"
command = "make tap-report"
says    = "FAIL  tap_spread"
needs   = ["build/ifm_top/6_final.odb", "build/ifm_lane/6_final.odb", "build/ifm_lane/abstract/ifm_lane_ss.lib",
           "build/ifm_lane/abstract/ifm_lane_ff.lib", "build/checks/flat/ifm_top.v", "build/checks/flat/ifm_top.spef",
           "build/checks/flat/ifm_lane.v", "build/checks/flat/ifm_lane.spef"]

[[fault]]
name    = "input_budget"
build   = "sed -i 's/^set input_max .*/set input_max    300/' constraints/ifm_lane.sdc"
command = "make flat-timing"
says    = "FAIL  budget"
needs   = ["build/ifm_top/6_final.odb", "build/ifm_lane/6_final.odb", "build/ifm_lane/abstract/ifm_lane_ss.lib",
           "build/ifm_lane/abstract/ifm_lane_ff.lib", "build/checks/flat/ifm_top.v", "build/checks/flat/ifm_top.spef",
           "build/checks/flat/ifm_lane.v", "build/checks/flat/ifm_lane.spef"]

# Top floorplan targets
[[fault]]
name    = "lane_shift"
build   = "make -f tests/faults/faults.mk fault-lane-shift"
command = "make targets-top"
says    = "FAIL  floorplan_top"
needs   = ["build/ifm_top/6_final.odb"]

# Directed cases of the repair path
[[fault]]
name    = "next_bin_anchor"
patch   = "tests/faults/next_bin_anchor.patch"
command = "make bench-extra"
says    = "FAIL  bench_extra"

# Worst-case throughput, slowed only by dense flags
[[fault]]
name    = "slow_repair"
patch   = "tests/faults/slow_repair.patch"
command = "make throughput-worst"
says    = "FAIL  throughput_worst"
