include = "signoff/ifm_lane.limits.toml"
design  = "designs/ifm_lane.json"

[files]
synth = "build/ifm_lane/synth/ifm_lane.v"
def   = "build/ifm_lane/final/ifm_lane.def"
gds   = "build/ifm_lane/final/ifm_lane.gds"

[[macro]]
name = "fakeram_256x64"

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
