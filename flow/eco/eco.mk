# ============================================================================
# eco.mk : revision A1, metal-only ECO on the routed A0 databases
# ============================================================================

# Included by the root Makefile after the stage rules. A0 is the routed
# database of each level under $(BUILD), and A1 is written under
# $(A1_DIR) with A0's file names. The A1 sources are made by a1-rtl.
# Thread counts are pinned by level, since the window route's result
# depends on them; ECO_THREADS overrides both for a trial.
marshal_lane_ECO_THREADS ?= 2
marshal_top_ECO_THREADS  ?= 4
eco_threads = $(or $(ECO_THREADS),$($(1)_ECO_THREADS),2)

# ----------------------------------------------------------------------------
# Spare reach
# ----------------------------------------------------------------------------

# Spare functions that each level's patch takes, and the block it patches
marshal_lane_ECO_ANCHOR = u_core.u_rescale.u_round_increment/*
marshal_lane_ECO_GATES  = AO21 1
marshal_lane_ECO_FLOPS  = 0
marshal_top_ECO_ANCHOR  = u_registers.*
marshal_top_ECO_GATES   = NOR2 3 NAND2 2 INV 1 OA21 1 AO21 2
marshal_top_ECO_FLOPS   = 1

.PHONY: reach-marshal_lane reach-marshal_top

reach-marshal_lane reach-marshal_top: reach-%:
	ODB=$(BUILD)/$*/6_final.odb ANCHOR="$($*_ECO_ANCHOR)" \
	GATES="$($*_ECO_GATES)" FLOPS=$($*_ECO_FLOPS) \
	openroad -no_init -no_splash -exit -threads 1 flow/eco/spare_reach.tcl

# ----------------------------------------------------------------------------
# Changes and budgets
# ----------------------------------------------------------------------------

# Each level's patch comes from the modules that it keeps through
# synthesis for the change (the lane's round_increment), or, at a flat
# level, from matching its A0 and A1 netlists register by register. A
# level may instead give its patch written in spare cells (ECO_SPARES),
# whose ports the matching ties to A0 nets by function. The top does,
# since the derived patch took 12 gates against its 10. A register that
# the A1 sources rename is listed as A1:A0. The spare budgets are the
# specification's.
A1_LEVELS                := marshal_lane marshal_top
A1_ODBS                  := $(foreach level,$(A1_LEVELS),$(A1_DIR)/$(level)/6_final.odb)
marshal_lane_ECO_MODULES  = round_increment
marshal_lane_GATE_BUDGET  = 25
marshal_lane_FLOP_BUDGET  = 0
marshal_top_ECO_MODULES   =
marshal_top_ECO_SPARES    = eco/a1_top_spares.v
marshal_top_ECO_RENAMES   = clear_fallback_seen_reg:u_ahb_slave.clear_reserved_bit_reg
marshal_top_ECO_PREFIX    = u_registers
marshal_top_GATE_BUDGET   = 10
marshal_top_FLOP_BUDGET   = 1

# ----------------------------------------------------------------------------
# A1 synthesis and patch
# ----------------------------------------------------------------------------

# The A1 netlist is what equivalence compares the patched layout with.
$(A1_DIR)/%/1_synth.v: $(A1_STAMP) flow/synth/synth.tcl flow/lib/clock_gate.v
	mkdir -p $(@D)/logs
	LEVEL=$* LEVEL_DIR=$(@D) VERILOG_FILES="$($*_A1_VERILOG)" \
	SYNTH_KEEP_MODULES="$($*_KEEP)" SYNTH_BLACKBOX_FILES="$($*_A1_BLACKBOXES)" \
	SYNTH_LIB_FILES="$(SLOW_LIB_FILES) $($*_MACRO_LIBS)" CLOCK_PERIOD_PS=943 \
	$(TIMED) $(YOSYS) flow/synth/synth.tcl -l $(@D)/logs/1_synth.log \
	2>&1 | tail -n 1 | tee -a $(@D)/logs/1_synth.log

# The patch is the A1 logic that changes, synthesized onto the functions
# of the A0 spares, with its ports on A0 nets.
$(A1_ODBS:6_final.odb=patch/patch.map): $(A1_DIR)/%/patch/patch.map: $(A1_STAMP) $(A1_DIR)/%/1_synth.v $(BUILD)/%/1_synth.v $(BUILD)/%/6_final.odb \
                             flow/eco/derive_patch.tcl flow/eco/match_cones.py $$($$*_ECO_SPARES) \
                             $$(if $$($$*_ECO_SPARES),$$($$*_ECO_SPARES:.v=.ports))
	mkdir -p $(@D) $(A1_DIR)/$*/logs
	PATCH_DIR=$(@D) ECO_MODULES="$($*_ECO_MODULES)" A1_VERILOG="$($*_A1_VERILOG)" \
	A0_SYNTH=$(BUILD)/$*/1_synth.v A0_FINAL=$(BUILD)/$*/6_final.v \
	yosys -c flow/eco/derive_patch.tcl -l $(A1_DIR)/$*/logs/patch.log > /dev/null \
	|| { tail -n 5 $(A1_DIR)/$*/logs/patch.log; exit 1; }
	grep -E "^A1 " $(A1_DIR)/$*/logs/patch.log
	$(if $($*_ECO_MODULES),,LEVEL=$* PATCH_DIR=$(@D) A0_FINAL=$(BUILD)/$*/6_final.v \
	    A1_SYNTH=$(A1_DIR)/$*/1_synth.v A1_BLACKBOXES="$($*_A1_BLACKBOXES)" \
	    ECO_RENAMES="$($*_ECO_RENAMES)" ECO_PREFIX=$($*_ECO_PREFIX) SPARE_CLOCK=core_clk \
	    ECO_SPARE_PATCH="$($*_ECO_SPARES)" \
	    $(PYTHON_EXE) flow/eco/match_cones.py 2>&1 | tee $(A1_DIR)/$*/logs/match.log)

# ----------------------------------------------------------------------------
# A1 layouts
# ----------------------------------------------------------------------------

# A level's lane comes from $(A1_DIR), and its packer from A0, since A1
# leaves the packer as it is. $(A1_DIR)/marshal_packer links to A0's for
# the sessions that read partitions under BUILD and for the hand-off.
a1_partition = $(patsubst $(BUILD)/marshal_lane/%,$(A1_DIR)/marshal_lane/%,$(1))

.PHONY: a1-all $(addprefix a1-,$(A1_LEVELS))
a1-all: $(foreach level,$(A1_LEVELS),a1-$(level))
$(addprefix a1-,$(A1_LEVELS)): a1-%: $(A1_DIR)/%/6_final.gds $(A1_DIR)/%/1_synth.v $(A1_DIR)/designs/%.json \
                                    | $(A1_DIR)/marshal_packer

$(A1_DIR)/marshal_packer:
	mkdir -p $(A1_DIR)
	ln -sfn $(abspath $(BUILD)/marshal_packer) $@

# Patch, routing of the touched nets in a scratch session, final views
# The patch is made again, up to six runs, while it takes a spare whose
# tie via it cannot remove without a change to M1, with each such spare
# left out of the next run (6_eco_avoid.txt).
# The window route runs again, up to ten rounds, while it leaves a new V1
# via off its pin or the rule check of a1_final.tcl finds a marker on a
# new route, with each such site blocked, or with the held net that the
# marker names routed again in the next round.
a1_env = $(call level_env,$*) $(route_env) LEVEL_DIR=$(@D) BUILD=$(A1_DIR) THREADS=$(call eco_threads,$*) \
         MACRO_LEFS="$(call a1_partition,$($*_MACRO_LEFS))" A0_ODB=$< PATCH_DIR=$(A1_DIR)/$*/patch \
         ECO_GATE_BUDGET=$($*_GATE_BUDGET) ECO_FLOP_BUDGET=$($*_FLOP_BUDGET)

$(A1_ODBS): $(A1_DIR)/%/6_final.odb: $(BUILD)/%/6_final.odb $(A1_DIR)/%/patch/patch.map \
                         flow/eco/a1.tcl flow/eco/eco_route.tcl flow/eco/a1_final.tcl flow/eco/eco_procs.tcl \
                         $$(call a1_partition,$$($$*_MACRO_LEFS)) | $(A1_DIR)/marshal_packer
	mkdir -p $(@D)/logs
	rm -f $(@D)/6_eco_avoid.txt $(@D)/logs/6_eco_patch.log
	for run in 1 2 3 4 5 6; do \
	    rm -f $(@D)/6_eco_patch.odb; \
	    $(a1_env) $(TIMED) $(call OPENROAD_AT,$(call eco_threads,$*)) flow/eco/a1.tcl 2>&1 \
	    | tee -a $(@D)/logs/6_eco_patch.log || exit 1; \
	    [ -f $(@D)/6_eco_patch.odb ] && break; \
	done; \
	[ -f $(@D)/6_eco_patch.odb ]
	rm -f $(@D)/6_eco_route.def $(@D)/6_eco_blocked.txt $(@D)/6_eco_reroute.txt $(@D)/logs/6_eco_route.log $(@D)/logs/6_final.log
	for round in 1 2 3 4 5 6 7 8 9 10; do \
	    rm -f $(@D)/6_eco_route.def; \
	    $(a1_env) $(TIMED) $(call OPENROAD_AT,$(call eco_threads,$*)) flow/eco/eco_route.tcl 2>&1 \
	    | tee -a $(@D)/logs/6_eco_route.log || exit 1; \
	    [ -f $(@D)/6_eco_route.def ] || continue; \
	    $(a1_env) $(TIMED) $(call OPENROAD_AT,$(call eco_threads,$*)) flow/eco/a1_final.tcl 2>&1 \
	    | tee -a $(@D)/logs/6_final.log || exit 1; \
	    [ -f $@ ] && break; \
	done; \
	[ -f $@ ]

# Abstract of the A1 lane, one session a corner as in A0
$(A1_DIR)/marshal_lane/abstract/marshal_lane.lef: $(A1_DIR)/marshal_lane/6_final.odb flow/common/abstract.tcl
	for corner in slow typical fast; do \
	    $(call level_env,marshal_lane) LEVEL_DIR=$(A1_DIR)/marshal_lane THREADS=$(call eco_threads,marshal_lane) \
	    CORNER=$$corner TIMING_MODEL_VIEW=1 ABSTRACT_STAGE=6_final \
	    $(TIMED) $(call OPENROAD_AT,$(call eco_threads,marshal_lane)) flow/common/abstract.tcl \
	    2>&1 | tee $(A1_DIR)/marshal_lane/logs/7_abstract_$$corner.log || exit 1; \
	done

# Stream-out as in A0; the A1 top takes the A1 lane's GDS
$(A1_ODBS:.odb=.gds): $(A1_DIR)/%/6_final.gds: $(A1_DIR)/%/6_final.odb flow/common/gds.py \
                         $$(call a1_partition,$$(foreach part,$$($$*_PARTITIONS),$(BUILD)/$$(part)/6_final.gds))
	klayout -zz -r flow/common/gds.py \
	    -rd def_file=$(A1_DIR)/$*/6_final.def -rd top=$* -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TECH_LEF) $(SC_LEFS) $(call a1_partition,$($*_MACRO_LEFS))" \
	    -rd gds="$(wildcard $(PLATFORM_DIR)/gds/*.gds)" \
	    -rd partitions="$(call a1_partition,$(foreach part,$($*_PARTITIONS),$(BUILD)/$(part)/6_final.gds))" \
	    2>&1 | tee $(A1_DIR)/$*/logs/6_gds.log

# Sign-off's design description of A1: the A0 one on the A1 sources, with
# every bench run in revision A1, as make bench-a1 runs it
$(A1_DIR)/designs/%.json: designs/%.json $(A1_STAMP)
	mkdir -p $(@D)
	sed -e 's#"rtl/#"$(A1_RTL)/#' -e 's#^\(\s*"+test=[^"]*\)"#\1 +revision=A1"#' $< > $@
	test $$(grep -c '"+test=' $@) -eq $$(grep -c '+revision=A1"' $@)

# ----------------------------------------------------------------------------
# A0 against A1 through M1
# ----------------------------------------------------------------------------

# Every layer up to and including M1 of the two revisions' GDS, by XOR.
# test-m1-compare first sees the comparison fail on a copy with one M1
# shape moved.
.PHONY: test-m1-compare check-m1 $(addprefix check-m1-,$(LEVELS))
check-m1: $(addprefix check-m1-,$(LEVELS))
$(addprefix check-m1-,$(LEVELS)): check-m1-%:
	$(PYTHON_EXE) flow/eco/m1_compare.py $(BUILD)/$*/6_final.gds $(A1_DIR)/$*/6_final.gds 2 \
	    | tee $(A1_DIR)/m1_compare_$*.log

test-m1-compare:
	tests/eco/m1_compare_test.sh $(BUILD)/m1_compare_test
