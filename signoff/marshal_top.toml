# ============================================================================
# marshal_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/marshal_top.limits.toml"
design  = "designs/marshal_top.json"
patience = 3

[files]
synth = "build/marshal_top/1_synth.v"
odb   = "build/marshal_top/6_final.odb"
gds   = "build/marshal_top/6_final.gds"

# Partitions, by their abstracts
[[macro]]
name = "marshal_lane"
lef  = "build/marshal_lane/abstract/marshal_lane.lef"
gds  = "build/marshal_lane/6_final.gds"
lib  = { slow = "build/marshal_lane/abstract/marshal_lane_slow.lib", typical = "build/marshal_lane/abstract/marshal_lane_typical.lib", fast = "build/marshal_lane/abstract/marshal_lane_fast.lib" }

[[macro]]
name = "marshal_packer"
lef  = "build/marshal_packer/abstract/marshal_packer.lef"
gds  = "build/marshal_packer/6_final.gds"
lib  = { slow = "build/marshal_packer/abstract/marshal_packer_slow.lib", typical = "build/marshal_packer/abstract/marshal_packer_typical.lib", fast = "build/marshal_packer/abstract/marshal_packer_fast.lib" }

# SRAMs inside the partitions
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc  = ["constraints/marshal_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/marshal_top.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains in the layout database"
