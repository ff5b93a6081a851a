# ============================================================================
# marshal_packer.toml : sign-off configuration of the packer partition
# ============================================================================

include = "signoff/marshal_packer.limits.toml"
design  = "designs/marshal_packer.json"

[files]
synth = "build/marshal_packer/1_synth.v"
odb   = "build/marshal_packer/6_final.odb"
gds   = "build/marshal_packer/6_final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc  = ["constraints/marshal_packer.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/marshal_packer.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains in the layout database"
