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
include flow/lane.mk
-include flow/top.mk
include ci.mk
include scripts/checks.mk
include flow/pictures.mk
include flow/handoff.mk
include flow/units.mk
include tests/formal/formal.mk

clean:
	rm -rf $(BUILD)/*
