# ============================================================================
# formal.mk  Proofs on the RTL
# ============================================================================

BUILD              ?= build
THREADS            ?= 4

PROOF_DIR          := $(BUILD)/proofs

.PHONY: proofs proof-saturation proof-chain proof-collector proof-floor proof-room proof-command proof-crossing proof-rewrite \
        proof-window proof-crossing-eco

proofs: proof-saturation proof-chain proof-collector proof-floor proof-room proof-command proof-crossing proof-rewrite \
        proof-window

# ----------------------------------------------------------------------------
# Proof runner
# ----------------------------------------------------------------------------
# prove: 1 name, 2 .sby file. Each task of the file must end in PASS. A
# failed, undecided or timed-out task fails the target, and so does a task
# list that cannot be read.
define prove
	@rm -rf $(PROOF_DIR)/$(1)_*
	@mkdir -p $(PROOF_DIR)
	@tasks="$$(sby --dumptasks $(2) 2>/dev/null)"; \
	if [ -z "$$tasks" ]; then echo "FAIL  proof_$(1)  no tasks in $(2)"; exit 1; fi; \
	sby -f -j $(THREADS) --prefix $(PROOF_DIR)/$(1) $(2) > $(PROOF_DIR)/$(1).log 2>&1; \
	failed=""; \
	for task in $$tasks; do \
	  status=$$(cut -d ' ' -f 1 $(PROOF_DIR)/$(1)_$$task/status 2>/dev/null); \
	  if [ "$$status" = "PASS" ]; then \
	    echo "PASS  proof_$(1)_task  $$task"; \
	  else \
	    echo "FAIL  proof_$(1)_task  $$task $${status:-without status}"; failed="$$failed $$task"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "FAIL  proof_$(1)  not proved:$$failed (log $(PROOF_DIR)/$(1).log)"; exit 1; \
	fi; \
	echo "PASS  proof_$(1)  $$(echo $$tasks | wc -w) tasks"
endef

# ----------------------------------------------------------------------------
# Saturation guards of the repair product stage never act
# ----------------------------------------------------------------------------
proof-saturation:
	$(call prove,saturation,tests/formal/repair_guard.sby)

# ----------------------------------------------------------------------------
# Chain fields sent with valid low never reach a valid message
# ----------------------------------------------------------------------------
proof-chain:
	$(call prove,chain,tests/formal/chain_fields.sby)

# ----------------------------------------------------------------------------
# The collector's beat count of a tile stays below 256
# ----------------------------------------------------------------------------
proof-collector:
	$(call prove,collector,tests/formal/collector_count.sby)

# ----------------------------------------------------------------------------
# A floor bit without valid never reaches a used accumulator
# ----------------------------------------------------------------------------
proof-floor:
	$(call prove,floor,tests/formal/floor_events.sby)

# ----------------------------------------------------------------------------
# No tile beat is written into a full slot
# ----------------------------------------------------------------------------
proof-room:
	$(call prove,room,tests/formal/tile_room.sby)

# ----------------------------------------------------------------------------
# A flag command is done only after its memory accesses
# ----------------------------------------------------------------------------
proof-command:
	$(call prove,command,tests/formal/flag_command.sby)

# ----------------------------------------------------------------------------
# The register crossing answers each request with its own access
# ----------------------------------------------------------------------------
proof-crossing:
	$(call prove,crossing,tests/formal/reg_abandon.sby)

# The same on the ECO's patched copy, whose core holds off accesses while
# reg_rst_n is low. The copy's proof file names the copy's sources.
proof-crossing-eco: $(ECO_DESIGN)
	@mkdir -p $(PROOF_DIR)
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tests/formal/#$(ECO_SRC)/tests/formal/#' \
	  $(ECO_SRC)/tests/formal/reg_abandon.sby > $(PROOF_DIR)/reg_abandon_eco.sby
	$(call prove,crossing_eco,$(PROOF_DIR)/reg_abandon_eco.sby)

# ----------------------------------------------------------------------------
# Every bank word is written again between two reads
# ----------------------------------------------------------------------------
proof-rewrite:
	$(call prove,rewrite,tests/formal/bank_rewrite.sby)

# ----------------------------------------------------------------------------
# The window outputs that the repair reads depend only on the beats read
# ----------------------------------------------------------------------------
proof-window:
	$(call prove,window,tests/formal/window_reads.sby)
