# ============================================================================
# faults.mk  Damaged databases for the fault runs of sign-off
# ============================================================================

include Makefile

FAULT_DIR := $(BUILD)/faults

.PHONY: fault-tap-arm fault-slvt-cells fault-pin-side fault-lane-shift

# ----------------------------------------------------------------------------
# Top: one more buffer on an H-tree arm
# ----------------------------------------------------------------------------
fault-tap-arm:
	$(call layout,tests/faults/tap_arm.tcl,$(FAULT_DIR),tap_arm,FAULT_DB=$(TOP_DIR)/6_final.odb)

# ----------------------------------------------------------------------------
# Top: a partition off its place
# ----------------------------------------------------------------------------
fault-lane-shift:
	$(call layout,tests/faults/lane_shift.tcl,$(FAULT_DIR),lane_shift,FAULT_DB=$(TOP_DIR)/6_final.odb)

# ----------------------------------------------------------------------------
# Lane: SLVT cells and a pin off its side
# ----------------------------------------------------------------------------
fault-slvt-cells:
	$(call layout,tests/faults/slvt_cells.tcl,$(FAULT_DIR),slvt_cells,FAULT_DB=$(LANE_DIR)/6_final.odb)

fault-pin-side:
	$(call layout,tests/faults/pin_side.tcl,$(FAULT_DIR),pin_side,FAULT_DB=$(LANE_DIR)/3_place.odb)
