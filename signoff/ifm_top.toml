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
reason = "scan flops and chains are added by the layout flow"
