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

# Inputs that the design does not read
[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]"]
reason = "the slave tells an active transfer by the top bit alone, set for NONSEQ and SEQ and clear for IDLE and BUSY"

# Clock-domain crossings of the bridge between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["acknowledge_reg", "bridge_idle_reg", "hclk_reset_flag_reg", "input_enable_reg", "request_reg", "u_reset.core_reset_flag_reg"]
modes  = ["func"]
reason = "levels of the request and acknowledge handshake, the reset flags and the input enable, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset.u_core_reset.stage1_reg"]
modes  = ["func"]
reason = "core reset, asserted and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["request_write_reg", "clear_error_seen_reg", "table_index[*]_reg", "table_entry[*]_reg", "register_select[*]_reg", "request_table_reg"]
modes  = ["func"]
reason = "held in the hclk domain from the request until the acknowledge returns, and taken in the core_clk domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["core_read_data[*]_reg"]
to     = ["ahb_rdata[*]_reg"]
modes  = ["func"]
reason = "held in the core_clk domain until the request falls, and taken in the hclk domain only on the synchronized acknowledge"
