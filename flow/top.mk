# ============================================================================
# top.mk  Top level stages, from synthesis to GDS
# ============================================================================

TOP_DIR       := $(BUILD)/ifm_top
TOP_HASH      := $(TOP_DIR)/hash
TOP_SDC       := constraints/ifm_top.sdc
TOP_SDC_FILES := constraints/ifm_top.sdc constraints/ifm_top_shift.sdc constraints/ifm_top_common.sdc \
                 constraints/ifm_top_flow.sdc

# The partitions enter as their abstract, so the lane RTL stays out. The
# wrappers that both levels use stay in.
TOP_RTL       := $(foreach module,$(LANE_TOP_ONLY),rtl/$(module).v) \
                 rtl/ifm_sync.v rtl/ifm_reset_sync.v rtl/ifm_clock_gate.v
TOP_NETLIST   := $(TOP_DIR)/1_synth.v
TOP_VIEWS     := LANE_LEF=$(LANE_LEF) LANE_LIB_SS=$(LANE_LIB_SS) LANE_LIB_FF=$(LANE_LIB_FF)
TOP_SETTINGS  := $(LIBS_FF) $(LANE_VIEWS)

# Every layout stage reads the partition's slow view, and those with both
# corners its fast view as well.
TOP_COMMON    := $(KIT_HASH) $(LANE_LIB_SS) flow/top/read_views.tcl flow/top/reports.tcl flow/scan_enable_hold.tcl
TOP_ROUTED    := $(TOP_SDC_FILES) $(TOP_COMMON) $(LANE_LIB_FF) flow/top/tap_report.tcl
TOP_FINAL     := $(foreach kind,odb def v gds,$(TOP_DIR)/6_final.$(kind))
TOP_CELL_GDS  := $(CELL_GDS)
TOP_LANE_GDS  := $(LANE_DIR)/6_final.gds

.PHONY: synth-top floorplan-top place-top dplace-top cts-top groute-top route-top eco-top final-top

synth-top:     $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top:     $(TOP_DIR)/3_place.odb
dplace-top:    $(TOP_DIR)/4_dplace.odb
cts-top:       $(TOP_DIR)/5_cts.odb
groute-top:    $(TOP_DIR)/5_groute.odb
route-top:     $(TOP_DIR)/6_route.odb
eco-top:       $(TOP_DIR)/6_eco.odb
final-top:     $(TOP_FINAL)

# ----------------------------------------------------------------------------
# Synthesis against the partition's slow view
# ----------------------------------------------------------------------------
$(TOP_HASH)/synth.sha: $(TOP_RTL) $(TOP_SDC_FILES) $(LANE_LIB_SS) $(KIT_HASH) tools/synth.tcl FORCE
	$(call stage_hash,$(LANE_VIEWS))

$(TOP_NETLIST): private MACRO_LIBS += $(LANE_LIB_SS)
$(TOP_NETLIST): $(TOP_HASH)/synth.sha
	$(call synthesize,ifm_top,$(TOP_RTL),$(TOP_SDC),$(TOP_DIR),)

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------
$(TOP_HASH)/floorplan.sha: $(TOP_NETLIST) $(TOP_SDC_FILES) $(LANE_LEF) $(LANE_LIB_SS) $(KIT_HASH) \
                           flow/top/floorplan.tcl flow/top/power.tcl flow/top/scan_swap.tcl FORCE
	$(call stage_hash,$(LANE_VIEWS))

$(TOP_DIR)/2_floorplan.odb: $(TOP_HASH)/floorplan.sha
	$(call layout,flow/top/floorplan.tcl,$(TOP_DIR),2_floorplan,$(TOP_VIEWS))

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
$(TOP_HASH)/place.sha: $(TOP_DIR)/2_floorplan.odb $(TOP_SDC_FILES) flow/top/place.tcl flow/top/scan_stitch.tcl \
                       flow/spares.tcl $(TOP_COMMON) FORCE
	$(call stage_hash,$(TOP_SETTINGS))

$(TOP_DIR)/3_place.odb: $(TOP_HASH)/place.sha
	$(call layout,flow/top/place.tcl,$(TOP_DIR),3_place,$(TOP_VIEWS))

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------
$(TOP_HASH)/dplace.sha: $(TOP_DIR)/3_place.odb $(LANE_LIB_FF) $(TOP_SDC_FILES) flow/top/dplace.tcl $(TOP_COMMON) FORCE
	$(call stage_hash,$(TOP_SETTINGS))

$(TOP_DIR)/4_dplace.odb: $(TOP_HASH)/dplace.sha
	$(call layout,flow/top/dplace.tcl,$(TOP_DIR),4_dplace,$(TOP_VIEWS))

# ----------------------------------------------------------------------------
# H-tree, register trees and repair with propagated clocks
# ----------------------------------------------------------------------------
$(TOP_HASH)/cts.sha: $(TOP_DIR)/4_dplace.odb flow/top/cts.tcl flow/top/htree.tcl flow/clock_gates.tcl flow/spares.tcl \
                     $(TOP_ROUTED) FORCE
	$(call stage_hash,$(TOP_SETTINGS))

$(TOP_DIR)/5_cts.odb: $(TOP_HASH)/cts.sha
	$(call layout,flow/top/cts.tcl,$(TOP_DIR),5_cts,$(TOP_VIEWS))

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
$(TOP_HASH)/groute.sha: $(TOP_DIR)/5_cts.odb flow/top/groute.tcl $(TOP_ROUTED) FORCE
	$(call stage_hash,$(TOP_SETTINGS))

$(TOP_DIR)/5_groute.odb: $(TOP_HASH)/groute.sha
	$(call layout,flow/top/groute.tcl,$(TOP_DIR),5_groute,$(TOP_VIEWS))

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
$(TOP_HASH)/route.sha: $(TOP_DIR)/5_groute.odb flow/top/route.tcl flow/top/drc_count.tcl $(TOP_ROUTED) FORCE
	$(call stage_hash,$(TOP_SETTINGS))

$(TOP_DIR)/6_route.odb: $(TOP_HASH)/route.sha
	$(call layout,flow/top/route.tcl,$(TOP_DIR),6_route,$(TOP_VIEWS))

# ----------------------------------------------------------------------------
# Timing repair on the routed database
# ----------------------------------------------------------------------------
$(TOP_HASH)/eco.sha: $(TOP_DIR)/6_route.odb flow/top/eco.tcl flow/top/drc_count.tcl $(TOP_ROUTED) FORCE
	$(call stage_hash,$(TOP_SETTINGS))

$(TOP_DIR)/6_eco.odb: $(TOP_HASH)/eco.sha
	$(call layout,flow/top/eco.tcl,$(TOP_DIR),6_eco,$(TOP_VIEWS))

# ----------------------------------------------------------------------------
# Fillers, final database, DEF and netlist
# ----------------------------------------------------------------------------
$(TOP_HASH)/final.sha: $(TOP_DIR)/6_eco.odb flow/top/final.tcl flow/top/drc_count.tcl $(TOP_ROUTED) FORCE
	$(call stage_hash,$(TOP_SETTINGS))

$(TOP_DIR)/6_final.odb: $(TOP_HASH)/final.sha
	$(call layout,flow/top/final.tcl,$(TOP_DIR),6_final,$(TOP_VIEWS))

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb
	@test -f $@

# Cells take their layout from the kit's GDS and the partitions from the
# partition's GDS.
$(TOP_HASH)/stream.sha: $(TOP_DIR)/6_final.def flow/top/stream.py $(TOP_LANE_GDS) $(LANE_LEF) $(KIT_HASH) FORCE
	$(call stage_hash,$(TOP_CELL_GDS) $(CELL_LEFS) $(MACRO_LEFS))

$(TOP_DIR)/6_final.gds: $(TOP_HASH)/stream.sha
	LANE_LEF=$(LANE_LEF) $(PYTHON_EXE) flow/top/stream.py $(TOP_DIR)/6_final.def $@ $(TOP_CELL_GDS) $(TOP_LANE_GDS) \
	  > $(TOP_DIR)/logs/6_stream.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_stream.log; exit 1; }

