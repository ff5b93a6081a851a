# ============================================================================
# config.mk : top level settings
# ============================================================================

# Sources and views
# The partitions are read for their ports only, and placed as their
# abstracts with one Liberty view per corner.
marshal_top_VERILOG       = $(wildcard rtl/common/*.v) $(wildcard rtl/top/*.v)
marshal_top_KEEP          =
marshal_top_BLACKBOXES    = rtl/lane/marshal_lane.v rtl/packer/marshal_packer.v
marshal_top_PARTITIONS    = marshal_lane marshal_packer
marshal_top_MACRO_LEFS    = $(foreach part,$(marshal_top_PARTITIONS),$(BUILD)/$(part)/abstract/$(part).lef)
marshal_top_MACRO_LIBS    =

# Signal routing from M2, so that M1 holds no signal wire
marshal_top_SIGNAL_LAYERS = M2-M7

# Placement and scan
# The register block's flops anchor one more spare cluster.
marshal_top_PLACE_DENSITY = 0.60
marshal_top_SCAN_CHAINS   = 20:core_clk 21:hclk
marshal_top_SPARE_TILE    = 33.0
marshal_top_SPARE_ANCHOR  = u_registers.*
# Spare flops only within 40 um of a register: the flops of the clusters
# beside the packer, far from every register, came 210 ps after the mean
# of the southern region and set the latest arrival of the top's tree.
marshal_top_SPARE_FLOP_REACH = 40

# Repeaters of the nets across the lane band, one each in the floorplan's
# windows (band_repeaters.tcl)
marshal_top_BAND_BUFFER = BUFx16f_ASAP7_75t_R

# Clock tree
# A clock gate that drives more registers is copied next to each group.
# At 24, a copy drove 21 in_data registers of lane 3 directly and missed
# the clock slew limit at TT (62.6 ps against 60 ps at 18 pins).
marshal_top_CLOCK_GATE_FANOUT = 16
# Register groups farther than 40 um from their leaf's driver get their
# own buffers, one each 100 um (the register block's lane taps in the
# channel under the lanes missed the clock slew limit at 80 to 145 um).
marshal_top_LEAF_REACH = 40 100
# Scan chains reordered by clock leaf after the tree, since the hop from
# spare_12_6 to spare_3_6 joins clusters on distant leaves and missed hold
# at FF by 69.5 ps.
marshal_top_SCAN_RESTITCH     = 1

# Routing
# FastRoute, with the repair after global route of the partitions: on the
# trunk's floorplan and the partitions' abstracts it routes the top with no
# overflow (37,041 on the second pass), and CUGR's routes feed no repair
# (RSZ-0074).
marshal_top_GLOBAL_ROUTER = fastroute
# The worst 10% of nets by slack get the layers of least resistance.
marshal_top_CRITICAL_NETS = 10
# Setup margin of the repair after global route, in ps (5 if unset).
# Flat timing through the partitions' netlists reads some paths into a
# lane 20 to 27 ps worse than the top does on the lanes' views: in the
# eleventh pass's clean run, tbl_data[24]_reg to u_lane3 had +19.7 ps in
# the flow and -7.8 ps flat at SS, and the repair at a margin of 5 ps had
# left it at +7.1 ps after global route.
marshal_top_GRT_SETUP_MARGIN = 30

# Slew margin of the electrical repairs, in percent of the limit (10 if
# unset): the top's second pass had 22 to 44 pins over the slew limit on extracted wires at a 10% margin, on long wires of its repair buffers.
marshal_top_SLEW_MARGIN = 30

# Hold repair on the routed database: the top's second pass ended at
# -77.8 ps of hold on its extracted wires.
marshal_top_ECO = 1
# The partitions' delay stages set again on the extracted wires: routed,
# the fifth pass's inner lanes came 48 ps after the top's registers and
# the packer 30 ps before them (partition_balance.tcl).
marshal_top_ECO_PARTITION_BALANCE = 1
# Registers whose input misses setup by more than 20 ps, with 30 ps kept at
# their outputs, are clocked later by delay stages, up to 40 ps after the
# mean arrival (partition_balance.tcl).
marshal_top_ECO_LATE_CAPTURE = 20 30 40
# The ECO stage repairs hold alone at the top: its electrical repair put
# weak buffers on the table data wires across the west strip, and the
# routed top missed setup by 353.8 ps.
marshal_top_ECO_ELECTRICAL = 0
# Cells on paths within 30 ps of a setup miss take their SLVT twins on the
# routed wires (5 ps if unset), for the same 20 to 27 ps between the flow
# and flat timing.
marshal_top_ECO_SETUP_MARGIN = 30
