# ============================================================================
# formal.mk  Proofs of the repair unit's saturation guards
# ============================================================================

BUILD              ?= build
THREADS            ?= 4

PROOF_DIR          := $(BUILD)/proofs
PROOF_SATURATION   := tests/formal/repair_guard.sby

.PHONY: proof-saturation

# ----------------------------------------------------------------------------
# Saturation guards never act
# ----------------------------------------------------------------------------
# Each task of the proof must end in PASS. A failed, undecided or timed-out
# task fails the target, and so does a task list that cannot be read.
proof-saturation:
	@rm -rf $(PROOF_DIR)/saturation $(PROOF_DIR)/saturation_*
	@mkdir -p $(PROOF_DIR)
	@tasks="$$(sby --dumptasks $(PROOF_SATURATION) 2>/dev/null)"; \
	if [ -z "$$tasks" ]; then echo "FAIL  proof_saturation  no tasks in $(PROOF_SATURATION)"; exit 1; fi; \
	sby -f -j $(THREADS) --prefix $(PROOF_DIR)/saturation $(PROOF_SATURATION) \
	  > $(PROOF_DIR)/saturation.log 2>&1; \
	failed=""; \
	for task in $$tasks; do \
	  status=$$(cut -d ' ' -f 1 $(PROOF_DIR)/saturation_$$task/status 2>/dev/null); \
	  if [ "$$status" = "PASS" ]; then \
	    echo "PASS  proof_saturation_task  $$task"; \
	  else \
	    echo "FAIL  proof_saturation_task  $$task $${status:-without status}"; failed="$$failed $$task"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "FAIL  proof_saturation  not proved:$$failed (log $(PROOF_DIR)/saturation.log)"; exit 1; \
	fi; \
	echo "PASS  proof_saturation  $$(echo $$tasks | wc -w) tasks"
