include = "signoff/ifm_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/ifm_top/synth/ifm_top.v"
def   = "build/ifm_top/final/ifm_top.def"
gds   = "build/ifm_top/final/ifm_top.gds"

[[macro]]
name  = "fakeram_256x64"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "ifm_lane"
lef  = "build/ifm_lane/abstract/ifm_lane.lef"
gds  = "build/ifm_lane/final/ifm_lane.gds"
lib  = { slow = "build/ifm_lane/abstract/ifm_lane_ss.lib", typical = "build/ifm_lane/abstract/ifm_lane_tt.lib", fast = "build/ifm_lane/abstract/ifm_lane_ff.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/ifm_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ifm_top_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow"
