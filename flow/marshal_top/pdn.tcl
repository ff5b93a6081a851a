# ============================================================================
# pdn.tcl : top power grid on M7 over the partitions' M6 pins
# ============================================================================

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Via arrays between M6 and M7
# pdngen's default arrays put V6 cuts 34 nm apart, below the deck's
# spacing, so the cut pitch is given.
set m7_cut_pitch {0.34 0.08}

# Standard cell grid
# The same rails and M5 and M6 straps as in a partition, with M7 straps
# on top. The M7 straps are the top's power pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# Partition grid
# The core grid's M7 straps run on across every partition, and this grid
# only drops vias from them onto the partition's M6 pins. M7 straps of its
# own would replace the core straps over the partition and leave them
# unjoined to the rest of the grid.
define_pdn_grid -name partition -voltage_domains CORE -macro \
    -cells {marshal_lane marshal_packer} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $m7_cut_pitch

pdngen
