# ============================================================================
# config.mk : lane partition settings
# ============================================================================

# Sources and views
marshal_lane_VERILOG       = $(wildcard rtl/common/*.v) $(wildcard rtl/lane/*.v)
marshal_lane_KEEP          = round_increment
marshal_lane_BLACKBOXES    =
marshal_lane_PARTITIONS    =
marshal_lane_MACRO_LEFS    = $(LEF_DIR)/fakeram_256x128.lef
marshal_lane_MACRO_LIBS    = $(LIB_DIR)/fakeram_256x128.lib

# Signal routing from M2, so that M1 holds no signal wire
marshal_lane_SIGNAL_LAYERS = M2-M6

# Power grid
# M5 straps at half the packer's pitch: the fourth pass dropped 0.52% of
# VDD at a clock leaf buffer beside the east SRAM with 5.4 um.
marshal_lane_PDN_M5_PITCH  = 2.7

# Placement and scan
marshal_lane_PLACE_DENSITY = 0.62
marshal_lane_SCAN_CHAINS   = 0:core_clk 1:core_clk 2:core_clk 3:core_clk
marshal_lane_SPARE_TILE    = 35.0
marshal_lane_SPARE_ANCHOR  =

# Clock tree
# A clock gate that drives more registers is copied next to each group.
marshal_lane_CLOCK_GATE_FANOUT = 0
# Register groups more than 25 ps before the latest register are raised
# by stages of about 20 ps (window and step in ps).
marshal_lane_LEAF_BALANCE      = 25.0 20.0
# A register whose outputs miss setup by more than 10 ps, with 30 ps to
# spare at its input after the move, is clocked one stage up the tree,
# in up to 2 rounds; where its clock pin would see more than 50 ps of
# slew at SS, from a buffer of its own.
marshal_lane_SKEW_LAUNCH       = 10.0 30.0 2 50.0
# Chains stay in placed order, since the lane's routed hold miss is an
# SRAM address and not a scan input.
marshal_lane_SCAN_RESTITCH     = 0

# Routing
marshal_lane_GLOBAL_ROUTER = fastroute

# Slew margin of the electrical repairs, in percent of the limit (10 if
# unset): the lane's second pass had 34 to 56 pins over the slew limit on extracted wires at a 10% margin, on the loads of one 122-pin net.
marshal_lane_SLEW_MARGIN = 30

# Hold and setup repair on the routed database (eco.tcl): after routing the table
# SRAM address from tw_index missed hold at FF by 2.0 ps, a miss that the
# repair after global route, on estimated wires, did not see.
marshal_lane_ECO = 1
# The lane's ECO stage repairs no slew or capacitance: on the sixth pass's
# routed lane, which had no miss at the limits, that repair split a net of
# 32 loads behind a BUFx2 and took setup at SS from -2.7 to -24.9 ps.
marshal_lane_ECO_ELECTRICAL = 0

