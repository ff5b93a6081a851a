# ============================================================================
# signoff.mk : sign-off runs and project checks of both revisions, as a graph
# ============================================================================

# Included by the root Makefile after the flow, check and A1 rules. Each
# item writes its log and then a one-word result (pass, open or fail)
# beside it under $(SIGNOFF_OUT); flow/signoff.sh tallies the results and
# counts a missing one as failed. An item starts as soon as its own
# databases exist, so that with make -j the partitions' runs and revision
# A1's lane go on while the packer and the top are still being built.
# A result stays until one of its inputs changes: remove it to repeat
# the item.

SIGNOFF_OUT  := $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
# --record adds each run to runs/signoff.csv
SIGNOFF_ARGS ?=

SIGNOFF_ITEMS := $(addprefix signoff_,marshal_lane marshal_packer marshal_top marshal_lane_a1 marshal_top_a1) \
                 m1_compare_test $(addprefix m1_compare_,$(LEVELS)) \
                 $(foreach level,$(LEVELS),targets_$(level) floorplan_$(level) scan_$(level)) \
                 fourstate a1_gates check-flat-slow check-flat-fast check-flat-shift-slow check-flat-shift-fast \
                 handoff
SIGNOFF_RESULTS := $(foreach item,$(SIGNOFF_ITEMS),$(SIGNOFF_OUT)/$(item).result)

.PHONY: signoff signoff-results
signoff-results: $(SIGNOFF_RESULTS)

# Every item is attempted (make -k) before the tally, so that a level or a
# revision that fails to build leaves the others judged.
signoff:
	-+$(MAKE) -k signoff-results
	BUILD=$(BUILD) flow/signoff.sh

# A project check: the command's exit status is the result.
# name, command
define check_item
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/$(1).result
	if ( $(2) ) > $(SIGNOFF_OUT)/$(1).log 2>&1; then echo pass; else echo fail; fi > $(SIGNOFF_OUT)/$(1).tmp
	mv $(SIGNOFF_OUT)/$(1).tmp $(SIGNOFF_OUT)/$(1).result
endef

# A check that is a target of this Makefile runs in a make of its own.
# The name keeps make -n from running it: each such make builds one
# target, so it needs no share of the job slots.
CHECK_MAKE = $(MAKE)

# A run of the sign-off command: SIGNOFF PASS passes, PARTIAL or OPEN
# (a miss on the pending list) leaves the item open, and anything else,
# a run without a verdict too, fails it.
# configuration
define signoff_item
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/signoff_$(1).result
	signoff run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
	if grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/$(1).log; then echo pass; \
	elif grep -qE "^SIGNOFF (PARTIAL|OPEN)" $(SIGNOFF_OUT)/$(1).log; then echo open; \
	else echo fail; fi > $(SIGNOFF_OUT)/signoff_$(1).tmp
	mv $(SIGNOFF_OUT)/signoff_$(1).tmp $(SIGNOFF_OUT)/signoff_$(1).result
endef

signoff_config = signoff/$(1).toml signoff/$(firstword $(subst _a1, ,$(1))).limits.toml signoff/pending

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

# A level's databases: netlist, routed database and GDS
level_files = $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds
a1_files    = $(A1_DIR)/$(1)/1_synth.v $(A1_DIR)/$(1)/6_final.odb $(A1_DIR)/$(1)/6_final.gds \
              $(A1_DIR)/designs/$(1).json

$(SIGNOFF_OUT)/signoff_marshal_lane.result: $(call level_files,marshal_lane) designs/marshal_lane.json \
                                            $(call signoff_config,marshal_lane)
	$(call signoff_item,marshal_lane)

$(SIGNOFF_OUT)/signoff_marshal_packer.result: $(call level_files,marshal_packer) designs/marshal_packer.json \
                                              $(call signoff_config,marshal_packer)
	$(call signoff_item,marshal_packer)

# The top's check of its levels reads the partitions' runs.
$(SIGNOFF_OUT)/signoff_marshal_top.result: $(call level_files,marshal_top) designs/marshal_top.json \
                                           $(call signoff_config,marshal_top) \
                                           $(BUILD)/marshal_lane/abstract/marshal_lane.lef \
                                           $(BUILD)/marshal_packer/abstract/marshal_packer.lef \
                                           $(SIGNOFF_OUT)/signoff_marshal_lane.result \
                                           $(SIGNOFF_OUT)/signoff_marshal_packer.result
	$(call signoff_item,marshal_top)

$(SIGNOFF_OUT)/signoff_marshal_lane_a1.result: $(call a1_files,marshal_lane) $(BUILD)/marshal_lane/6_final.odb \
                                               $(call signoff_config,marshal_lane_a1)
	$(call signoff_item,marshal_lane_a1)

# The A1 top's check of its levels reads the A1 lane's run and the packer's.
$(SIGNOFF_OUT)/signoff_marshal_top_a1.result: $(call a1_files,marshal_top) $(BUILD)/marshal_top/6_final.odb \
                                              $(A1_DIR)/marshal_lane/abstract/marshal_lane.lef \
                                              $(call signoff_config,marshal_top_a1) \
                                              $(SIGNOFF_OUT)/signoff_marshal_lane_a1.result \
                                              $(SIGNOFF_OUT)/signoff_marshal_packer.result
	$(call signoff_item,marshal_top_a1)

# ----------------------------------------------------------------------------
# A0 against A1 through M1
# ----------------------------------------------------------------------------

# The comparison is first seen to fail on a copy with one M1 shape moved.
$(SIGNOFF_OUT)/m1_compare_test.result: $(BUILD)/marshal_lane/6_final.gds flow/eco/m1_compare.py
	$(call check_item,m1_compare_test,tests/eco/m1_compare_test.sh $(BUILD)/m1_compare_test $<)

# The packer's A1 is A0's own (a link), and is compared all the same.
$(SIGNOFF_OUT)/m1_compare_marshal_packer.result: $(BUILD)/marshal_packer/6_final.gds flow/eco/m1_compare.py \
                                                 | $(A1_DIR)/marshal_packer
	$(call check_item,m1_compare_marshal_packer,$(CHECK_MAKE) check-m1-marshal_packer)

$(foreach level,$(A1_LEVELS),$(SIGNOFF_OUT)/m1_compare_$(level).result): \
$(SIGNOFF_OUT)/m1_compare_%.result: $(BUILD)/%/6_final.gds $(A1_DIR)/%/6_final.gds flow/eco/m1_compare.py
	$(call check_item,m1_compare_$*,$(CHECK_MAKE) check-m1-$*)

# ----------------------------------------------------------------------------
# Project checks on the routed databases
# ----------------------------------------------------------------------------

$(foreach level,$(LEVELS),$(SIGNOFF_OUT)/targets_$(level).result): \
$(SIGNOFF_OUT)/targets_%.result: $(BUILD)/%/6_final.odb flow/checks/targets.tcl
	$(call check_item,targets_$*,$(CHECK_MAKE) check-targets-$* CHECK_STAGE=6_final)

$(foreach level,$(LEVELS),$(SIGNOFF_OUT)/floorplan_$(level).result): \
$(SIGNOFF_OUT)/floorplan_%.result: $(BUILD)/%/6_final.odb flow/checks/floorplan_check.tcl
	$(call check_item,floorplan_$*,LEVEL=$* ODB=$< \
	    openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) flow/checks/floorplan_check.tcl)

# The top's shift runs through its partitions' netlists, which their own
# checks write under the same folder.
scan_item = $(call check_item,scan_$(1),LEVEL=$(1) ODB=$(BUILD)/$(1)/6_final.odb \
                OUT_ROOT=$(CHECK_DIR)/scan flow/checks/scan_shift.sh)
$(SIGNOFF_OUT)/scan_marshal_lane.result: $(BUILD)/marshal_lane/6_final.odb flow/checks/scan_shift.sh
	$(call scan_item,marshal_lane)
$(SIGNOFF_OUT)/scan_marshal_packer.result: $(BUILD)/marshal_packer/6_final.odb flow/checks/scan_shift.sh
	$(call scan_item,marshal_packer)
$(SIGNOFF_OUT)/scan_marshal_top.result: $(BUILD)/marshal_top/6_final.odb flow/checks/scan_shift.sh \
                                        $(SIGNOFF_OUT)/scan_marshal_lane.result \
                                        $(SIGNOFF_OUT)/scan_marshal_packer.result
	$(call scan_item,marshal_top)

$(SIGNOFF_OUT)/fourstate.result: tests/fourstate/run.sh
	$(call check_item,fourstate,$(CHECK_MAKE) check-fourstate)

$(SIGNOFF_OUT)/a1_gates.result: $(A1_STAMP) eco/a1_gates.tcl
	$(call check_item,a1_gates,$(CHECK_MAKE) a1-gates)

# Flat timing in both modes at both corners, on the routed databases of
# every level
flat_inputs = $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb) flow/checks/flat_timing.tcl
$(foreach check,check-flat-slow check-flat-fast check-flat-shift-slow check-flat-shift-fast,$(SIGNOFF_OUT)/$(check).result): \
$(SIGNOFF_OUT)/%.result: $(flat_inputs)
	$(call check_item,$*,$(CHECK_MAKE) $*)

# Hand-off views of both revisions, in a make that shares the job slots
$(SIGNOFF_OUT)/handoff.result: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds) \
                               $(foreach level,$(A1_LEVELS),$(A1_DIR)/$(level)/6_final.gds) \
                               $(A1_DIR)/marshal_lane/abstract/marshal_lane.lef \
                               $(foreach part,$(marshal_top_PARTITIONS),$(BUILD)/$(part)/abstract/$(part).lef)
	mkdir -p $(SIGNOFF_OUT)
	rm -f $@
	+if $(MAKE) handoff > $(SIGNOFF_OUT)/handoff.log 2>&1; then echo pass; else echo fail; fi > $(SIGNOFF_OUT)/handoff.tmp
	mv $(SIGNOFF_OUT)/handoff.tmp $@
