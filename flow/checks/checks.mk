# ============================================================================
# checks.mk : project checks of the targets that signoff does not judge
# ============================================================================

# Included by the root Makefile after it sets BUILD and LEVELS. The level
# checks read a database that the flow has already built.
CHECK_STAGE   ?= 3_3_place
CHECK_THREADS ?= 4
CHECK_DIR     := $(BUILD)/checks

.PHONY: check-fourstate $(foreach level,$(LEVELS),check-targets-$(level) check-scan-$(level))

# Four-state simulation of the RTL after reset
check-fourstate:
	OUT_DIR=$(CHECK_DIR)/fourstate tests/fourstate/run.sh

# SLVT share, spare area and spare reach of a placed or routed level
$(addprefix check-targets-,$(LEVELS)): check-targets-%:
	LEVEL=$* ODB=$(BUILD)/$*/$(CHECK_STAGE).odb \
	openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) flow/checks/targets.tcl

# Scan shift through every chain; the top's chains run through its partitions
$(addprefix check-scan-,$(LEVELS)): check-scan-%:
	LEVEL=$* ODB=$(BUILD)/$*/$(CHECK_STAGE).odb OUT_ROOT=$(CHECK_DIR)/scan \
	flow/checks/scan_shift.sh

check-scan-marshal_top: check-scan-marshal_lane check-scan-marshal_packer
