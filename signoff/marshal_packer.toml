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

# The other partition's macro, simulated where the bench instantiates it
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc  = ["constraints/marshal_packer.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/marshal_packer.shift.sdc"]

# A tag and the tag 128 later are never both in flight, so the low seven
# bits name a reorder slot and the top bit of each lane's tag is not read
# (Marshal-CVT specification, section 3).
[[allow]]
what   = "unread_input"
names  = ["res_tag[7]", "res_tag[15]", "res_tag[23]", "res_tag[31]"]
reason = "the top tag bit of each lane is not needed to name a reorder slot"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains in the layout database"

# Port budgets: the outside of each port has 0.79 ns of the 0.943 ns period

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["str_ready"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_ns = [0.035, 0.79]
output_ns = [0.0, 0.79]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The packer's own bench drives the four lanes' result ports directly. It
# asserts the 9-cycle row bound at the pins and fills the tag window.
[[extra_bench]]
top      = "packer_tb"
files    = ["tests/unit/packer/packer_tb.sv"]
plusargs = ["+phase=all", "+phase=all +scale=2"]
