include = "signoff/ifm_lane.limits.toml"
design  = "designs/ifm_lane.json"
patience = 2

[files]
synth = "build/ifm_lane/1_synth.v"
def   = "build/ifm_lane/6_final.def"
gds   = "build/ifm_lane/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# The bench is the top's, whose flag memories have no model in the kit.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/ifm_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ifm_lane_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow"

# Partition port budgets, one set for all four instances. The top drives
# every input from a flop through the spine wiring and captures every output
# in a flop, so a crossing of 772 ps (period less setup uncertainty) is split
# 280 ps inside the partition and the rest at the top. The input -min of
# -20 ps gives the partition's input registers the hold margin for clock
# OCV on the uncommon tree.
[[timing.port]]
name      = "*"
input_ns  = [-0.020, 0.492]
output_ns = [0.0, 0.492]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

# Some groups keep less of the crossing: reset and scan inputs 240 ps, the
# reset with 35 ps of early change, tile outputs 240 ps, scan outputs
# 200 ps. Every output but the scan outputs holds 40 ps past the clock.
[[timing.port]]
name     = "rst_n"
input_ns = [-0.035, 0.532]

[[timing.port]]
name     = ["scan_en", "scan_in"]
input_ns = [-0.020, 0.532]

[[timing.port]]
name      = ["tout_data", "tout_valid", "tout_last"]
output_ns = [-0.040, 0.532]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.572]

# ----------------------------------------------------------------------------
# Power goals of release 2.1
# ----------------------------------------------------------------------------
# Typical corner, the testbench workload, 800 ps: one partition copy. The standard
# cells' share stands apart, because most of the total saving rests on the
# kit's SRAM model, which charges an idle clock edge like an access.
[[goal]]
figure = "power_mw"
max    = 46.0

[[goal]]
figure = "standard_cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 10.0

# ----------------------------------------------------------------------------
# Hand-off views, committed copies against make handoff
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/ifm_lane.lef"
built     = "build/handoff/ifm_lane.lef"

[[rebuilt]]
committed = "handoff/ifm_lane_ss.lib"
built     = "build/handoff/ifm_lane_ss.lib"

[[rebuilt]]
committed = "handoff/ifm_lane_ff.lib"
built     = "build/handoff/ifm_lane_ff.lib"

[[rebuilt]]
committed = "handoff/ifm_lane_gds_manifest.txt"
built     = "build/handoff/ifm_lane_gds_manifest.txt"

[[rebuilt]]
committed = "handoff/ifm_lane_spares.txt"
built     = "build/handoff/ifm_lane_spares.txt"

# ----------------------------------------------------------------------------
# Faults the own checks must catch
# ----------------------------------------------------------------------------
# Scan shift through the partition's chains
[[fault]]
name    = "lane_scan_chain"
build   = "python3 tests/faults/scan_cut.py --pin SI build/ifm_lane/6_final.v"
command = "make scan-shift-lane"
says    = "FAIL  scan_chains"
needs   = ["build/ifm_lane/6_final.v"]

[[fault]]
name    = "lane_scan_enable"
build   = "python3 tests/faults/scan_cut.py --pin SE build/ifm_lane/6_final.v"
command = "make scan-shift-lane"
says    = "FAIL  scan_shift"
needs   = ["build/ifm_lane/6_final.v"]

# Shares of the routed partition
[[fault]]
name    = "slvt_cells"
build   = "make -f tests/faults/faults.mk fault-slvt-cells"
command = "make layout-shares SHARES_DB=build/ifm_lane/6_final.odb"
says    = "FAIL  slvt_share"
needs   = ["build/ifm_lane/6_final.odb"]

# Floorplan and scan targets of the placed partition
[[fault]]
name    = "pin_side"
build   = "make -f tests/faults/faults.mk fault-pin-side"
command = "make targets-lane -o build/ifm_lane/3_place.odb"
says    = "FAIL  pins"
needs   = ["build/ifm_lane/3_place.odb"]

[[fault]]
name    = "route_layer"
build   = "sed -i 's/-signal M2-M5/-signal M2-M6/' flow/lane/route.tcl"
command = "make targets-lane -o build/ifm_lane/3_place.odb"
says    = "FAIL  layers"
needs   = ["build/ifm_lane/3_place.odb"]
