# ============================================================================
# top.mk  Top level stages, from synthesis to placement
# ============================================================================

TOP_DIR       := $(BUILD)/ifm_top
TOP_HASH      := $(TOP_DIR)/hash
TOP_SDC       := constraints/ifm_top.sdc
TOP_SDC_FILES := constraints/ifm_top.sdc constraints/ifm_top_shift.sdc constraints/ifm_top_common.sdc

# The partitions enter as their abstract, so the lane RTL stays out. The
# wrappers that both levels use stay in.
TOP_RTL       := $(foreach module,$(LANE_TOP_ONLY),rtl/$(module).v) \
                 rtl/ifm_sync.v rtl/ifm_reset_sync.v rtl/ifm_clock_gate.v
TOP_NETLIST   := $(TOP_DIR)/1_synth.v
TOP_VIEWS     := LANE_LEF=$(LANE_LEF) LANE_LIB_SS=$(LANE_LIB_SS) LANE_LIB_FF=$(LANE_LIB_FF)
TOP_COMMON    := flow/top/read_views.tcl flow/top/reports.tcl
TOP_IMAGE     := runs/img/ifm_top_placed.png

.PHONY: synth-top floorplan-top place-top dplace-top image-top

synth-top:     $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top:     $(TOP_DIR)/3_place.odb
dplace-top:    $(TOP_DIR)/4_dplace.odb
image-top:     $(TOP_IMAGE)

# ----------------------------------------------------------------------------
# Synthesis against the partition's slow view
# ----------------------------------------------------------------------------
$(TOP_HASH)/synth.sha: $(TOP_RTL) $(TOP_SDC_FILES) $(LANE_LIB_SS) tools/synth.tcl FORCE
	$(call stage_hash,$(VT_TAGS) $(DONT_USE))

$(TOP_NETLIST): private MACRO_LIBS += $(LANE_LIB_SS)
$(TOP_NETLIST): $(TOP_HASH)/synth.sha
	$(call synthesize,ifm_top,$(TOP_RTL),$(TOP_SDC),$(TOP_DIR),)

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------
$(TOP_HASH)/floorplan.sha: $(TOP_NETLIST) $(TOP_SDC_FILES) $(LANE_LEF) $(LANE_LIB_SS) \
                           flow/top/floorplan.tcl flow/top/power.tcl FORCE
	$(call stage_hash,$(VT_TAGS))

$(TOP_DIR)/2_floorplan.odb: $(TOP_HASH)/floorplan.sha
	$(call layout,flow/top/floorplan.tcl,$(TOP_DIR),2_floorplan,$(TOP_VIEWS))

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
$(TOP_HASH)/place.sha: $(TOP_DIR)/2_floorplan.odb flow/top/place.tcl $(TOP_COMMON) FORCE
	$(call stage_hash,)

$(TOP_DIR)/3_place.odb: $(TOP_HASH)/place.sha
	$(call layout,flow/top/place.tcl,$(TOP_DIR),3_place,$(TOP_VIEWS))

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------
$(TOP_HASH)/dplace.sha: $(TOP_DIR)/3_place.odb $(LANE_LIB_FF) flow/top/dplace.tcl $(TOP_COMMON) FORCE
	$(call stage_hash,)

$(TOP_DIR)/4_dplace.odb: $(TOP_HASH)/dplace.sha
	$(call layout,flow/top/dplace.tcl,$(TOP_DIR),4_dplace,$(TOP_VIEWS))

# ----------------------------------------------------------------------------
# Layout picture of the placed top
# ----------------------------------------------------------------------------
$(TOP_IMAGE): $(TOP_DIR)/4_dplace.odb flow/top/image.tcl
	@mkdir -p $(@D) $(TOP_DIR)/logs
	$(TOP_VIEWS) IMAGE_DEF=$(TOP_DIR)/4_dplace.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash flow/top/image.tcl > $(TOP_DIR)/logs/image.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/image.log; exit 1; }
