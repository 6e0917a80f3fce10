# ============================================================================
# units.mk  Synthesis of each lane unit alone, for sizing
# ============================================================================

UNIT_DIR       := $(BUILD)/units
UNIT_SDC       := constraints/ifm_unit.sdc
UNIT_MODULES   := ifm_repair ifm_tile_write ifm_floor ifm_tile_read ifm_median ifm_logmag ifm_chain ifm_bank_array
UNIT_TABLES    := $(foreach unit,$(UNIT_MODULES),$(UNIT_DIR)/$(unit)/1_synth.v)

.PHONY: unit-sizes
.PRECIOUS: $(UNIT_DIR)/%/hash/synth.sha

unit-sizes: $(UNIT_TABLES)
	python3 scripts/unit_sizes.py $(UNIT_DIR) $(UNIT_MODULES) | tee $(UNIT_DIR)/unit_sizes.txt

$(UNIT_DIR)/%/hash/synth.sha: $(LANE_RTL) $(UNIT_SDC) tools/synth.tcl FORCE
	$(call stage_hash,$(LANE_VIEWS))

$(UNIT_DIR)/%/1_synth.v: $(UNIT_DIR)/%/hash/synth.sha
	$(call synthesize,$*,$(LANE_RTL),$(UNIT_SDC),$(UNIT_DIR)/$*,)
