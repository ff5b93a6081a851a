# ============================================================================
# marshal_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/marshal_lane.limits.toml"
design  = "designs/marshal_lane.json"

[files]
synth = "build/marshal_lane/1_synth.v"
odb   = "build/marshal_lane/6_final.odb"
gds   = "build/marshal_lane/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc  = ["constraints/marshal_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/marshal_lane.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains in the layout database"
