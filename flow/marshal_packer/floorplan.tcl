# ============================================================================
# floorplan.tcl : packer outline, reorder SRAMs and pin sides
# ============================================================================

# Outline
# The core is 3:1 (width to height) at 48% utilization once placed cells
# have grown by 12%.
lassign [size_core 0.48 [expr {1.0 / 3.0}] 0.12] core_width core_height
make_outline $core_width $core_height 2.16 [expr {1.0 / 3.0}]
apply_settings
lassign [core_box] core_llx core_lly core_urx core_ury

# Reorder SRAMs
# The first by name stands in the north-west corner, mirrored so that its
# pins face east, the second in the north-east corner with its pins
# facing west. Both are flush with the core edges.
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_insts]]
if {[llength $rams] != 2} {
    error "The packer holds [llength $rams] macros, not 2 reorder SRAMs."
}
set ram_width  [microns [[[lindex $rams 0] getMaster] getWidth]]
set ram_height [microns [[[lindex $rams 0] getMaster] getHeight]]
place_block [lindex $rams 0] $core_llx [expr {$core_ury - $ram_height}] MY
place_block [lindex $rams 1] [expr {$core_urx - $ram_width}] [expr {$core_ury - $ram_height}] R0

# Pins
# Lane results, hold requests and the head tag enter and leave on the
# north edge between the SRAMs. Strings leave along the whole south edge.
set between_left  [expr {$core_llx + $ram_width + 2.0}]
set between_right [expr {$core_urx - $ram_width - 2.0}]

set north [concat [port_names core_clk] [port_names core_rst_n] [port_names scan_en] \
                  [port_names scan_in*] [port_names res_*] [port_names head_tag*]]

# The string handshake and count stand in the middle of the south edge,
# between the two halves of the data, where the output stage is.
set data      [port_names str_data*]
set half      [expr {[llength $data] / 2}]
set handshake [concat [port_names str_valid] [port_names str_ready] [port_names str_last] \
                      [port_names str_count*]]
set south [concat [port_names scan_out*] [lrange $data 0 [expr {$half - 1}]] $handshake \
                  [lrange $data $half end]]

spread_pins $north north $between_left $between_right
spread_pins $south south $core_llx $core_urx
