# ============================================================================
# config.mk : packer partition settings
# ============================================================================

# Sources and views
marshal_packer_VERILOG       = $(wildcard rtl/common/*.v) $(wildcard rtl/packer/*.v)
marshal_packer_KEEP          =
marshal_packer_BLACKBOXES    =
marshal_packer_PARTITIONS    =
marshal_packer_MACRO_LEFS    = $(LEF_DIR)/fakeram7_64x256.lef
marshal_packer_MACRO_LIBS    = $(LIB_DIR)/fakeram7_64x256.lib

# Signal routing from M2, so that M1 holds no signal wire
marshal_packer_SIGNAL_LAYERS = M2-M6

# Placement and scan
marshal_packer_PLACE_DENSITY = 0.60
marshal_packer_SCAN_CHAINS   = 0:core_clk 1:core_clk 2:core_clk 3:core_clk
marshal_packer_SPARE_TILE    = 35.0
# Spare share of the placed cell area, in percent (2.2 if unset). The
# packer's cell area grows by 17% from global placement to global route
# (4,912 to 5,758 um2), which took 2.24% of spares down to 1.91%.
marshal_packer_SPARE_SHARE   = 2.6
marshal_packer_SPARE_ANCHOR  =

# Output ports whose registers are placed at their pins
# The string output's registers too: at placement str_data[498] missed
# output setup by 35.4 ps, its register driving 15 fF of wire to the pin.
marshal_packer_PIN_REGISTERS = head_tag* res_hold* str_*

# Clock tree
# A clock gate that drives more registers is copied next to each group.
marshal_packer_CLOCK_GATE_FANOUT = 0
# Scan chains reordered by clock leaf after the tree, since hold repair
# put 3,459 buffers ahead of scan inputs on the chains stitched by place.
marshal_packer_SCAN_RESTITCH     = 1
# Register groups more than 15 ps before the mean arrival are raised by
# stages of about 20 ps (window and step in ps): the fourth pass had a
# port register 49.1 ps before the mean. Raised towards the latest
# register instead, the string registers at the pins came 44 ps after
# the mean at global route and missed output setup by 34.6 ps. With a
# 25 ps window the eighth pass left the str_data pin registers 34 ps
# before the mean and missed setup at SS by 1.6 ps from str_ready, with
# no cell left to swap to SLVT on that fan-out. On the same placed packer
# (runs/ninth_pass.rst), 25 against 15 ps gave skew at SS 57.6 -> 46.9
# ps, routed setup -28.2 -> -17.0 ps (TNS -728.6 -> -281.6 ps) and, after
# the ECO stage, -13.2 -> +2.6 ps.
marshal_packer_LEAF_BALANCE      = 15.0 20.0 mean
# No register is clocked early for setup. Up to the seventh pass, a
# register whose outputs missed setup by more than 10 ps was clocked one
# stage up the tree, in up to 2 rounds (10.0 30.0 2 50.0), which put the
# compactor's fill count registers 100 ps before the packer's latest
# sinks at SS, and the flat skew over every level at 124.5 ps. On the
# same placed packer the tree stage gave (runs/eighth_pass.rst):
#   2 rounds: skew 95.7 ps at SS, setup -9.2 ps, TNS -693.6 ps, util 50.5%
#   1 round:  skew 85.9 ps at SS, setup -2.4 ps, TNS   -8.5 ps, util 50.1%
#   none:     skew 57.6 ps at SS, setup -2.4 ps, TNS   -7.3 ps, util 49.9%
marshal_packer_SKEW_LAUNCH       =

# Routing
marshal_packer_GLOBAL_ROUTER = fastroute

# Timing repair on the routed database (eco.tcl): the fifth pass's routed
# packer missed hold at FF by 5.3 ps at two input and scan input pins, and
# setup at SS by 10.6 ps.
marshal_packer_ECO = 1
# Cells on paths within 12 ps of a setup miss take their SLVT twins: the
# flow's final wires met the str_ outputs by 5.0 ps, and sign-off missed
# them by 1.2 ps.
marshal_packer_ECO_SETUP_MARGIN = 12
# Hold repair on the routed packer to 14 ps: with 8 ps the packer ended the
# stage at +2.3 to +3.3 ps at FF in the ninth to twelfth passes, once every
# wire was routed again, and flat timing reads hold inside the packer about
# 4 ps worse; the twelfth pass's flat timing missed hold at FF by 1.7 ps at
# the data inputs of the reorder SRAMs.
marshal_packer_ECO_HOLD_MARGIN = 14
# Hold by threshold voltage on the final wires (vt_final.tcl): SLVT cells
# on paths under 8 ps of hold slack at FF go back to LVT.
marshal_packer_VT_HOLD_MARGIN = 8
