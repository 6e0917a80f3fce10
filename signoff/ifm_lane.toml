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
# in a flop, so a crossing of 913 ps (period less setup uncertainty) is split
# 280 ps inside the partition and the rest at the top. The input -min of
# -20 ps gives the partition's input registers the hold margin for clock
# OCV on the uncommon tree.
[[timing.port]]
name      = "*"
input_ns  = [-0.020, 0.633]
output_ns = [0.0, 0.633]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0
