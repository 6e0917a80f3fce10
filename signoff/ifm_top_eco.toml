include = "signoff/ifm_top_eco.limits.toml"
design  = "build/eco/design.json"
patience = 3

# Release 1.2: the flag count register made as an ECO on the routed 1.1 top.
# The sources are the patched copy that make eco-src writes under build/eco.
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
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["rfft_*", "tile_*", "rep_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow and the ECO stage"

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

# ----------------------------------------------------------------------------
# Frozen start: the rebuilt 1.1 top
# ----------------------------------------------------------------------------
[frozen]
start  = "build/ifm_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # New flops, which are new sinks of the register tree
  "u_flag_combiner.flagged_chirps*",
  "u_flag_combiner.set_flags*",
  "u_flag_combiner.count_chirps*",
  "u_flag_combiner.count_flags*",
  "u_flag_combiner.count_frame*",
  # Cells of the replaced read multiplexer of u_regs and the buffers that
  # only it used, as make eco-except prints them from the edit list
  "_20439_", "_20447_", "_20455_", "_20456_", "_20457_", "_20458_", "_20459_", "_20460_",
  "_20461_", "_20462_", "_20463_", "_20464_", "_20465_", "_20467_", "_20468_", "_20469_",
  "_20470_", "_20471_", "_20472_", "_20473_", "_20474_", "_20475_", "_20476_", "_20478_",
  "_20479_", "_20480_", "_20481_", "_20482_", "_20483_", "_20484_", "_20485_", "_20486_",
  "_20487_", "_20488_", "_20489_", "_20492_", "_20493_", "_20494_", "_20497_", "_20498_",
  "_20500_", "_20501_", "_20502_", "_20503_", "_20504_", "_20505_", "_20506_", "_20507_",
  "_20508_", "_20509_", "_20510_", "_20511_", "_20512_", "_20513_", "_20515_", "_20517_",
  "_20519_", "_20520_", "_20521_", "_20522_", "_20523_", "_20524_", "_20525_", "_20526_",
  "_20527_", "_20528_", "_20529_", "_20530_", "_20531_", "_20532_", "_20533_", "_20534_",
  "_20535_", "_20536_", "_20537_", "_20538_", "_20539_", "_20540_", "_20541_", "_20542_",
  "_20543_", "_20544_", "_20545_", "_20546_", "_20547_", "_20548_", "_20549_", "_20550_",
  "_20551_", "_20552_", "_20553_", "_20554_", "_20555_", "_20556_", "_20557_", "_20558_",
  "_20559_", "_20560_", "_20561_", "_20562_", "_20563_", "_20564_", "_20565_", "_20566_",
  "_20567_", "_20568_", "_20569_", "_20570_", "_20571_", "_20572_", "_20573_", "_20574_",
  "_20575_", "_20576_", "_20577_", "_20578_", "_20579_", "_20580_", "_20581_", "_20582_",
  "_20583_", "_20584_", "_20585_", "_20586_", "_20587_", "_20588_", "_20589_", "_20590_",
  "_20591_", "_20592_", "_20593_", "_20594_", "_20595_", "_20596_", "_20597_", "rebuffer1140",
  "rebuffer4283", "rebuffer5070", "rebuffer5071",
]
reason = "the flag count flops are new clock sinks, and the register read multiplexer is rebuilt with its new input"

# ----------------------------------------------------------------------------
# Own targets of the ECO, from the estimate of the specification, section 16.3
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 700

[[goal]]
figure = "cells_removed"
max    = 300

[[goal]]
figure = "nets_rerouted"
max    = 2000

# ----------------------------------------------------------------------------
# Hand-off views of release 1.2, committed copies against make handoff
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

# ----------------------------------------------------------------------------
# Faults the own checks must catch on the ECO'd top
# ----------------------------------------------------------------------------
# The held frame number taken from the other memory
[[fault]]
name  = "count_frame"
patch = "tests/faults/count_frame.patch"
fails = "bench"

# A new flop cut off its chain
[[fault]]
name    = "eco_scan_chain"
build   = "python3 tests/faults/scan_cut.py --pin SI --name 'u_flag_combiner.count_' build/eco/ifm_top/6_final.v"
command = "make scan-shift-top-eco-check"
says    = "FAIL  scan_chains"
needs   = ["build/eco/ifm_top/6_final.v", "build/ifm_lane/6_final.v", "build/eco/design.json"]
