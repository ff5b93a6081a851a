# ============================================================================
# platform.mk : ASAP7 views, corners and cell choices
# ============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold voltages
# LVT comes first, so it gives the flops, ties and hold buffers.
VT_LIST  ?= LVT RVT SLVT
VT_TAGS  := $(patsubst %VT,%,$(VT_LIST))
VT_FIRST := $(firstword $(VT_TAGS))

# Liberty by corner
# WC is SS at 0.63 V and 100 C, BC is FF at 0.77 V and 25 C.
corner_libs = $(foreach vt,$(VT_TAGS), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_LIB_FILES    := $(call corner_libs,SS)
TYPICAL_LIB_FILES := $(call corner_libs,TT)
FAST_LIB_FILES    := $(call corner_libs,FF)

# Physical views
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS  := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# SRAM macros
# Both have a typical view only, used at every corner and derated in the SDC.
SRAM_NAMES := fakeram_256x128 fakeram7_64x256
SRAM_LEFS  := $(foreach ram,$(SRAM_NAMES),$(LEF_DIR)/$(ram).lef)
SRAM_LIBS  := $(foreach ram,$(SRAM_NAMES),$(LIB_DIR)/$(ram).lib)

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH
# in the database. The fractional drives crowd M1 pin access.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_$(VT_FIRST) H
TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_$(VT_FIRST) L
ABC_DRIVER_CELL     := BUFx2_ASAP7_75t_$(VT_FIRST)
ABC_LOAD_IN_FF      := 3.898
TAP_CELL            := TAPCELL_ASAP7_75t_$(VT_FIRST)
PLACE_SITE          := asap7sc7p5t

export PLATFORM_DIR SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEFS
export DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
export ABC_DRIVER_CELL ABC_LOAD_IN_FF TAP_CELL PLACE_SITE
