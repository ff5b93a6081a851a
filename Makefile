# ============================================================================
# Makefile : Marshal-CVT implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       := build
LEVELS      := marshal_lane marshal_packer marshal_top
THREADS     ?= 8
# Thread count of each level's stages, pinned, since the router's result
# depends on it: the two partitions build side by side on 14 cores, the
# packer, whose routing takes longest, on 8, and
# the top on 8 beside a partition run.
marshal_lane_THREADS   ?= 6
marshal_packer_THREADS ?= 8
marshal_top_THREADS    ?= 8
level_threads = $(or $(THREADS_OVERRIDE),$($(1)_THREADS))
GPL_TIMING_DRIVEN ?= 1

# Another copy of the constraints or the stage scripts, for a trial run
SDC_DIR     ?= constraints
FLOW_DIR    ?= flow

.SECONDEXPANSION:
.SECONDARY:

include flow/common/platform.mk
include $(foreach level,$(LEVELS),flow/$(level)/config.mk)

OPENROAD_AT = openroad -no_init -no_splash -exit -threads $(1)
OPENROAD := $(call OPENROAD_AT,$(THREADS))
YOSYS    := yosys -q -c
TIMED    := /usr/bin/time -f "stage time %e s, peak memory %M kB"

# Tool environment of one level
# SCAN_ENABLE_FREE leaves scan_en free in the functional SDC, with a
# 10 ns bound, so that the flow buffers its fanout and repairs shift hold.
level_env = SCAN_ENABLE_FREE=1 LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) THREADS=$(call level_threads,$(1)) \
            SDC_FILE=$(SDC_DIR)/$(1).func.sdc \
            MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" \
            PARTITIONS="$($(1)_PARTITIONS)" SIGNAL_LAYERS=$($(1)_SIGNAL_LAYERS) \
            PLACE_DENSITY=$($(1)_PLACE_DENSITY) SCAN_CHAINS="$($(1)_SCAN_CHAINS)" \
            SCAN_SYNC_FIRST="*stage1_reg" PORT_BUFFER=BUFx2_ASAP7_75t_$(VT_FIRST) \
            SPARE_VT=$(VT_FIRST) SPARE_CLOCK=core_clk \
            SPARE_ANCHOR="$($(1)_SPARE_ANCHOR)" SPARE_TILE=$($(1)_SPARE_TILE) \
            SPARE_FLOP_REACH=$(or $($(1)_SPARE_FLOP_REACH),0) PDN_M5_PITCH=$(or $($(1)_PDN_M5_PITCH),5.4) \
            SPARE_SHARE=$(or $($(1)_SPARE_SHARE),2.2) PIN_REGISTERS="$($(1)_PIN_REGISTERS)" \
            GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) BAND_BUFFER="$($(1)_BAND_BUFFER)" \
            SLEW_MARGIN=$(or $($(1)_SLEW_MARGIN),10) MAX_FANOUT=$(or $($(1)_MAX_FANOUT),32) \
            GRT_SETUP_MARGIN=$(or $($(1)_GRT_SETUP_MARGIN),5) \
            BUILD=$(BUILD)

run_stage = mkdir -p $(BUILD)/$(1)/logs && \
            $(call level_env,$(1)) $(4) $(TIMED) $(call OPENROAD_AT,$(call level_threads,$(1))) $(FLOW_DIR)/common/$(2).tcl \
            2>&1 | tee $(BUILD)/$(1)/logs/$(3).log

.PHONY: place-all ci-place $(foreach level,$(LEVELS), \
        synth-$(level) floorplan-$(level) gplace-$(level) place-$(level) abstract-$(level) \
        image-$(level))

place-all: place-marshal_lane place-marshal_packer place-marshal_top

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------

$(addprefix synth-,$(LEVELS)):     synth-%:     $(BUILD)/%/1_synth.v
$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/2_floorplan.odb
$(addprefix gplace-,$(LEVELS)):    gplace-%:    $(BUILD)/%/3_1_gplace.odb
$(addprefix place-,$(LEVELS)):     place-%:     $(BUILD)/%/3_3_place.odb
$(addprefix image-,$(LEVELS)):     image-%:     runs/%_place.png

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

run_synth = mkdir -p $(@D)/logs && \
	LEVEL=$* LEVEL_DIR=$(@D) VERILOG_FILES="$($*_VERILOG)" \
	SYNTH_KEEP_MODULES="$($*_KEEP)" SYNTH_BLACKBOX_FILES="$($*_BLACKBOXES)" \
	SYNTH_LIB_FILES="$(SLOW_LIB_FILES) $($*_MACRO_LIBS)" CLOCK_PERIOD_PS=943 $(1) \
	$(TIMED) $(YOSYS) flow/synth/synth.tcl -l $(@D)/logs/1_synth.log \
	2>&1 | tail -n 1 | tee -a $(@D)/logs/1_synth.log

$(BUILD)/%/1_synth.v: $$($$*_VERILOG) $$($$*_BLACKBOXES) flow/synth/synth.tcl flow/lib/clock_gate.v
	$(run_synth)

# Cell count by unit, from the same synthesis with every module kept
.PHONY: cell-count
UNITS := $(BUILD)/units
cell-count: doc/cell_count_units.inc

$(UNITS)/%/1_synth_stat.json: $$($$*_VERILOG) $$($$*_BLACKBOXES) flow/synth/synth.tcl flow/lib/clock_gate.v
	$(call run_synth,SYNTH_HIERARCHY=1)

doc/cell_count_units.inc: $(foreach level,$(LEVELS),$(UNITS)/$(level)/1_synth_stat.json) flow/synth/unit_cells.tcl
	tclsh flow/synth/unit_cells.tcl $@ $(foreach level,$(LEVELS),$(level) $(UNITS)/$(level)/1_synth_stat.json)

# ----------------------------------------------------------------------------
# Revision A1 sources
# ----------------------------------------------------------------------------

# A1 is rtl/ with the patches of eco/ applied to a copy, so that A0 builds
# from rtl/ as it stands. The fuzz factor is 0, so a patch that no longer
# fits its context fails rather than landing on a moved line.
A1_DIR     := $(BUILD)/a1
A1_RTL     := $(A1_DIR)/rtl
A1_PATCHES := $(sort $(wildcard eco/a1_*.patch))
A1_STAMP   := $(A1_DIR)/rtl.applied

# Each level's A1 source list, file for file against its A0 list
$(foreach level,$(LEVELS), \
  $(eval $(level)_A1_VERILOG    = $$(patsubst rtl/%,$(A1_RTL)/%,$$($(level)_VERILOG))) \
  $(eval $(level)_A1_BLACKBOXES = $$(patsubst rtl/%,$(A1_RTL)/%,$$($(level)_BLACKBOXES))))

.PHONY: a1-rtl
a1-rtl: $(A1_STAMP)

$(A1_STAMP): $(shell find rtl -type f) $(A1_PATCHES)
	rm -rf $(A1_RTL) $(A1_STAMP)
	mkdir -p $(A1_DIR)
	cp -r rtl $(A1_RTL)
	for patch_file in $(A1_PATCHES); do \
	    patch -d $(A1_DIR) -p1 -F0 --batch --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch_file || exit 1; \
	done
	touch $@
	find $(A1_RTL) -type f -exec touch -r $@ {} +

# A stage that lists A1 sources as prerequisites finds them made here
$(A1_RTL)/%: $(A1_STAMP) ;

# Logic cells and flops that each patch adds, against the respin's budgets
.PHONY: a1-gates
a1-gates: $(A1_STAMP) eco/a1_gates.tcl
	rm -rf $(A1_DIR)/gates
	mkdir -p $(A1_DIR)/gates
	A1_DIR=$(A1_DIR) A1_CHECK_DIR=$(A1_DIR)/gates \
	yosys -c eco/a1_gates.tcl -l $(A1_DIR)/gates/a1_gates.log > /dev/null \
	|| { cat $(A1_DIR)/gates/a1_gates.rpt 2>/dev/null; grep -m 1 '^ERROR' $(A1_DIR)/gates/a1_gates.log; exit 1; }
	cat $(A1_DIR)/gates/a1_gates.rpt

# ----------------------------------------------------------------------------
# Floorplan, placement and abstract
# ----------------------------------------------------------------------------

SETUP_TCL := flow/common/setup.tcl flow/common/procs.tcl

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v $(SDC_DIR)/%.func.sdc $(SETUP_TCL) \
                            flow/common/floorplan.tcl flow/common/pdn.tcl flow/scan/swap.tcl \
                            $$(wildcard flow/$$*/*.tcl) $$($$*_MACRO_LEFS)
	$(call run_stage,$*,floorplan,2_floorplan)

$(BUILD)/%/3_1_gplace.odb: $(BUILD)/%/2_floorplan.odb flow/common/global_place.tcl \
                           flow/spares/spares.tcl flow/scan/stitch.tcl
	$(call run_stage,$*,global_place,3_1_gplace)

$(BUILD)/%/3_2_repair.odb: $(BUILD)/%/3_1_gplace.odb flow/common/repair.tcl
	$(call run_stage,$*,repair,3_2_repair)

$(BUILD)/%/3_3_place.odb: $(BUILD)/%/3_2_repair.odb flow/common/detail_place.tcl \
                          $$(if $$($$*_BAND_BUFFER),flow/common/band_repeaters.tcl)
	$(call run_stage,$*,detail_place,3_3_place)

# Each corner's timing view comes from a session of its own, since with
# several corners loaded every view gets the slow clock-to-output. The
# views come from the routed partition; ABSTRACT_STAGE=3_3_place gives
# placed ones, so that the top can be tried before the partitions route.
ABSTRACT_STAGE ?= 6_final

define abstract_rules
abstract-$(1): $(BUILD)/$(1)/abstract/$(1).lef

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/$(ABSTRACT_STAGE).odb flow/common/abstract.tcl
	$$(call run_stage,$(1),abstract,7_abstract_slow,CORNER=slow TIMING_MODEL_VIEW=1 ABSTRACT_STAGE=$(ABSTRACT_STAGE))
	$$(call run_stage,$(1),abstract,7_abstract_typical,CORNER=typical TIMING_MODEL_VIEW=1 ABSTRACT_STAGE=$(ABSTRACT_STAGE))
	$$(call run_stage,$(1),abstract,7_abstract_fast,CORNER=fast TIMING_MODEL_VIEW=1 ABSTRACT_STAGE=$(ABSTRACT_STAGE))
endef
$(foreach level,$(LEVELS),$(eval $(call abstract_rules,$(level))))

# Placement pictures for the run records
runs/%_place.png: $(BUILD)/%/3_3_place.odb flow/common/image.tcl
	LEVEL_DIR=$(BUILD)/$* IMAGE_STAGE=3_3_place IMAGE_FILE=$(BUILD)/$*/3_3_place.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/image.tcl
	convert $(BUILD)/$*/3_3_place.png -resize 500x500 -colors 32 PNG8:$@

# ----------------------------------------------------------------------------
# Continuous integration: the lane through global placement
# ----------------------------------------------------------------------------

# The run has its own build folder and places without timing, so it keeps
# to about 12 minutes and leaves the flow's databases alone.
ci-place:
	$(MAKE) gplace-marshal_lane BUILD=$(BUILD)/ci GPL_TIMING_DRIVEN=0

clean-%:
	rm -rf $(BUILD)/$*

# Everything continuous integration runs, with a closing count of checks
.PHONY: ci
ci:
	tests/ci.sh

# ----------------------------------------------------------------------------
# Benches of both revisions
# ----------------------------------------------------------------------------

# Every run of the top and lane benches, in revision A1 on the patched copy
# and in revision A0 on rtl/. bench-a1-on-a0 gives the A1 expectations to
# the A0 RTL and passes only when the respin run and the lane's values run
# fail there.
.PHONY: bench-a1 bench-a0 bench-a1-on-a0
bench-a1: $(A1_STAMP)
	tests/respin/run.sh A1 $(A1_RTL) $(BUILD)/bench/a1

bench-a0:
	tests/respin/run.sh A0 rtl $(BUILD)/bench/a0

bench-a1-on-a0:
	mkdir -p $(BUILD)/bench
	tests/respin/run.sh A1 rtl $(BUILD)/bench/a1_on_a0 | tee $(BUILD)/bench/a1_on_a0.log || true
	grep -q '^FAIL  top +test=respin: exit 0, BENCH FAIL' $(BUILD)/bench/a1_on_a0.log
	grep -q '^FAIL  lane +test=values: exit 0, BENCH FAIL' $(BUILD)/bench/a1_on_a0.log

# Equivalence proofs of mutants that no bench can catch, and of the caught
# mutants that show each proof setup failing. The short set runs in
# continuous integration, the whole set takes about an hour and a quarter.
.PHONY: prove-mutants prove-mutants-short
prove-mutants:
	BUILD=$(BUILD) tclsh tests/mutants/prove.tcl all

prove-mutants-short:
	BUILD=$(BUILD) tclsh tests/mutants/prove.tcl short

# A lane's rate when never held, and the packer's hold in the top bench's
# workload (Marshal-CVT verification, section 12); figures only, a few
# minutes
.PHONY: rate-runs
rate-runs:
	tests/unit/rate/run.sh

# Project checks of the placed levels
include flow/checks/checks.mk

# Revision A1 by metal-only ECO
include flow/eco/eco.mk

# ----------------------------------------------------------------------------
# Clock tree, routing and final views of the partitions
# ----------------------------------------------------------------------------

# Clock buffers, the hold margin of the repairs after the tree, the
# clock's layers, the capacity kept back on each routing layer, and the
# router's last iteration. A level can set its own hold margin and
# capacity with <level>_HOLD_MARGIN and <level>_ROUTE_ADJUSTMENT, and
# reorder its scan chains by clock leaf after the tree with
# <level>_SCAN_RESTITCH = 1. The clock buffers are SLVT, because LVT ones
# put the packer's insertion delay at 350 ps against its 300 ps budget.
CTS_BUFFER       ?= BUFx12_ASAP7_75t_SL
HOLD_MARGIN      ?= 8 
CLOCK_LAYERS     ?= M4-M6
ROUTE_ADJUSTMENT ?= M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25
ROUTE_ITERATIONS ?= 64
route_env         = CTS_BUFFER=$(CTS_BUFFER) HOLD_MARGIN=$(or $($*_HOLD_MARGIN),$(HOLD_MARGIN)) \
                    CLOCK_LAYERS=$(CLOCK_LAYERS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
                    ROUTE_ADJUSTMENT="$(or $($*_ROUTE_ADJUSTMENT),$(ROUTE_ADJUSTMENT))" \
                    FILL_CELLS="$(FILL_CELLS)"
FILL_CELLS  := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                 DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                 DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

.PHONY: $(foreach level,$(LEVELS),cts-$(level) groute-$(level) route-$(level) final-$(level))

$(addprefix cts-,$(LEVELS)):    cts-%:    $(BUILD)/%/4_cts.odb
$(addprefix groute-,$(LEVELS)): groute-%: $(BUILD)/%/5_1_grt.odb
$(addprefix route-,$(LEVELS)):  route-%:  $(BUILD)/%/5_2_route.odb
$(addprefix final-,$(LEVELS)):  final-%:  $(BUILD)/%/6_final.gds

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_3_place.odb flow/common/cts.tcl flow/common/route_procs.tcl \
                      flow/common/clock_tree.tcl $$(if $$(filter 1,$$($$*_SCAN_RESTITCH)),flow/scan/restitch.tcl) \
                      $$(if $$($$*_BAND_BUFFER),flow/common/band_repeaters.tcl)
	$(call run_stage,$*,cts,4_cts,$(route_env) CLOCK_GATE_FANOUT=$($*_CLOCK_GATE_FANOUT) \
	    SCAN_RESTITCH=$(or $($*_SCAN_RESTITCH),0) LEAF_BALANCE="$($*_LEAF_BALANCE)" \
	    LEAF_REACH="$($*_LEAF_REACH)" SKEW_LAUNCH="$($*_SKEW_LAUNCH)")

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/4_cts.odb flow/common/global_route.tcl
	$(call run_stage,$*,global_route,5_1_grt,$(route_env) GLOBAL_ROUTER=$($*_GLOBAL_ROUTER) \
	    CRITICAL_NETS=$($*_CRITICAL_NETS))

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_1_grt.odb flow/common/detail_route.tcl
	$(call run_stage,$*,detail_route,5_2_route,$(route_env))

# A level with <level>_ECO set repairs timing on its routed database
# (eco.tcl) before the final views; <level>_ECO_HOLD_MARGIN sets the hold
# margin of that repair alone (the level's hold margin by default).
$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_2_route.odb flow/common/eco.tcl flow/common/vt_swap.tcl \
                        $$(if $$($$*_PARTITIONS),flow/common/partition_balance.tcl flow/common/clock_tree.tcl)
	$(call run_stage,$*,eco,5_3_eco,$(route_env) ECO_ELECTRICAL=$(or $($*_ECO_ELECTRICAL),1) \
	    ECO_SETUP_MARGIN=$(or $($*_ECO_SETUP_MARGIN),5) ECO_PARTITION_BALANCE=$(or $($*_ECO_PARTITION_BALANCE),0) \
	    ECO_LATE_CAPTURE="$($*_ECO_LATE_CAPTURE)" \
	    ECO_HOLD_MARGIN=$(or $($*_ECO_HOLD_MARGIN),$($*_HOLD_MARGIN),$(HOLD_MARGIN)) \
	    CRITICAL_NETS=$($*_CRITICAL_NETS))

# Every level then swaps threshold voltages on its final wires (vt_final.tcl),
# for setup and, with <level>_VT_HOLD_MARGIN set, for hold.
vt_source = $(if $($(1)_ECO),5_3_eco,5_2_route)
$(BUILD)/%/5_4_vt.odb: $(BUILD)/%/$$(call vt_source,$$*).odb flow/common/vt_final.tcl flow/common/vt_swap.tcl
	$(call run_stage,$*,vt_final,5_4_vt,$(route_env) VT_SOURCE=$(call vt_source,$*) \
	    ECO_SETUP_MARGIN=$(or $($*_ECO_SETUP_MARGIN),5) VT_HOLD_MARGIN=$($*_VT_HOLD_MARGIN))

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_4_vt.odb flow/common/final.tcl
	$(call run_stage,$*,final,6_final,$(route_env) FINAL_SOURCE=5_4_vt)

# Stream-out from the DEF, with the kit's cell GDS merged in
# A top takes its partitions' own GDS in place of their abstracts.
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/common/gds.py \
                        $$(foreach part,$$($$*_PARTITIONS),$(BUILD)/$$(part)/6_final.gds)
	klayout -zz -r flow/common/gds.py \
	    -rd def_file=$(BUILD)/$*/6_final.def -rd top=$* -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(SC_LEFS) $($*_MACRO_LEFS)" \
	    -rd gds="$(wildcard $(PLATFORM_DIR)/gds/*.gds)" \
	    -rd partitions="$(foreach part,$($*_PARTITIONS),$(BUILD)/$(part)/6_final.gds)" \
	    2>&1 | tee $(BUILD)/$*/logs/6_gds.log

# Routed pictures for the run records
runs/%_route.png: $(BUILD)/%/6_final.odb flow/common/image.tcl
	LEVEL_DIR=$(BUILD)/$* IMAGE_STAGE=6_final IMAGE_FILE=$(BUILD)/$*/6_final.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/image.tcl
	convert $(BUILD)/$*/6_final.png -resize 500x500 -colors 32 PNG8:$@

# ----------------------------------------------------------------------------
# Whole run and hand-off views
# ----------------------------------------------------------------------------

.PHONY: gds-all abstracts handoff handoff-A0
gds-all: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds)
abstracts: $(foreach part,$(marshal_top_PARTITIONS),abstract-$(part))

# Hand-off views of both revisions: GDS, LEF, Liberty at every corner,
# netlist, SPEF and SDC by mode of every level, with a manifest. A1 is
# the metal-only respin, whose ECO scripts write its routed levels under
# A1_BUILD with A0's file names. The views are made by a make of their
# own, which reads the routed databases and never rebuilds one, so a
# revision whose databases are missing stops the hand-off. handoff-A0
# leaves A1 out.
A1_BUILD  ?= $(BUILD)/a1
REVISIONS ?= A0 A1
handoff_make = $(MAKE) -f flow/handoff/handoff.mk BUILD=$(BUILD) A1_BUILD=$(A1_BUILD) REVISIONS="$(1)"

handoff:
	+$(call handoff_make,$(REVISIONS))

handoff-A0:
	+$(call handoff_make,A0)

# Every level from its sources to GDS, then the sign-off command and the
# project's own checks of both revisions (flow/signoff.mk). It takes
# hours and runs outside continuous integration; with make -j4 signoff the
# partitions' runs and revision A1's lane go on beside the packer and the
# top.
include flow/signoff.mk
