# ============================================================================
# Makefile  Build of the lane partition and the top
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
BUILD        := build

.PHONY: FORCE clean
FORCE:

# ----------------------------------------------------------------------------
# Stage stamps by content
# ----------------------------------------------------------------------------
# A stage's .sha file holds the hashes of its inputs and settings. It is
# rewritten only when they change, so a stage reruns on a change of content,
# never on a touched file.
define stage_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

include tools/tools.mk

# ----------------------------------------------------------------------------
# Kit, tool and SDC script stamp
# ----------------------------------------------------------------------------
# Every stage reads kit views and setup files in place, and every constraint
# file sources the sign-off's SDC script. Their content and the tool versions
# go into one stamp, which every stage hash takes as an input.
SDC_SCRIPT   := /opt/signoff/sdc.tcl
KIT_HASH     := $(BUILD)/hash/kit.sha
KIT_FILES    := $(sort $(LIBS_SS) $(LIBS_FF) $(LIBS_TT) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
                       $(KIT_SETUP) $(KIT_STREAM) $(CELL_GDS))

$(KIT_HASH): $(KIT_FILES) $(SDC_SCRIPT) FORCE
	$(call stage_hash,$(TOOL_VERSIONS))

include flow/lane.mk
-include flow/top.mk
include flow/eco.mk
include ci.mk
include scripts/checks.mk
include flow/pictures.mk
include flow/handoff.mk
include flow/units.mk
include tests/formal/formal.mk
include flow/eco_layout.mk

clean:
	rm -rf $(BUILD)/*
