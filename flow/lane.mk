# ============================================================================
# lane.mk  Lane partition stages, from synthesis to GDS and abstract
# ============================================================================

LANE_DIR       := $(BUILD)/ifm_lane
LANE_HASH      := $(LANE_DIR)/hash
LANE_SDC       := constraints/ifm_lane_flow.sdc
LANE_MODE_SDC  := constraints/ifm_lane.sdc

# Modules of the top level stay out of the lane build.
LANE_TOP_ONLY  := ifm_top ifm_rfft_input ifm_tile_dealer ifm_tile_stage ifm_collector ifm_flag_combiner ifm_flag_ram \
                  ifm_reg_port ifm_regs
LANE_RTL       ?= $(filter-out $(foreach module,$(LANE_TOP_ONLY),rtl/$(module).v),$(sort $(wildcard rtl/*.v)))
LANE_PARAMS    ?=

LANE_NETLIST   := $(LANE_DIR)/1_synth.v
LANE_LEF       := $(LANE_DIR)/abstract/ifm_lane.lef
LANE_LIB_SS    := $(LANE_DIR)/abstract/ifm_lane_ss.lib
LANE_LIB_FF    := $(LANE_DIR)/abstract/ifm_lane_ff.lib
LANE_LIB_TT    := $(LANE_DIR)/abstract/ifm_lane_tt.lib
LANE_FINAL     := $(foreach kind,odb def v gds,$(LANE_DIR)/6_final.$(kind))

LANE_VIEWS     := $(VT_TAGS) $(DONT_USE) $(LIBS_SS) $(MACRO_LIBS) $(CELL_LEFS) $(MACRO_LEFS)

# The flow's constraints source the mode file and the sign-off's SDC script,
# which the kit stamp holds, so every stage that reads them hashes all three.
LANE_SDC_FILES := $(LANE_SDC) $(LANE_MODE_SDC) $(KIT_HASH)

LANE_STAGES    := $(LANE_SDC_FILES) flow/lane/read_views.tcl flow/lane/floorplan.tcl flow/lane/scan_swap.tcl \
                  flow/lane/power_grid.tcl flow/spares.tcl
LANE_PLACE     := $(LANE_SDC_FILES) flow/lane/read_views.tcl flow/lane/place.tcl flow/lane/scan_stitch.tcl flow/lane/reports.tcl \
                  flow/scan_enable_hold.tcl flow/spares.tcl
LANE_ROUTED    := $(LANE_SDC_FILES) flow/lane/read_views.tcl flow/lane/reports.tcl flow/lane/clock_report.tcl
LANE_CELL_GDS  := $(CELL_GDS)
PYTHON_EXE     ?= python3

.PHONY: synth-lane floorplan-lane place-lane dplace-lane cts-lane route-lane eco-lane final-lane abstract-lane ci-lane \
        equiv-lane

synth-lane:     $(LANE_NETLIST)
floorplan-lane: $(LANE_DIR)/2_floorplan.odb
place-lane:     $(LANE_DIR)/3_place.odb
dplace-lane:    $(LANE_DIR)/4_dplace.odb
cts-lane:       $(LANE_DIR)/5_cts.odb
route-lane:     $(LANE_DIR)/6_route.odb
eco-lane:       $(LANE_DIR)/6_eco.odb
final-lane:     $(LANE_FINAL)
abstract-lane:  $(LANE_LEF) $(LANE_LIB_SS) $(LANE_LIB_FF) $(LANE_LIB_TT)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(LANE_HASH)/synth.sha: $(LANE_RTL) $(LANE_SDC_FILES) tools/synth.tcl FORCE
	$(call stage_hash,$(LANE_PARAMS) $(LANE_VIEWS))

$(LANE_NETLIST): $(LANE_HASH)/synth.sha
	$(call synthesize,ifm_lane,$(LANE_RTL),$(LANE_SDC),$(LANE_DIR),$(LANE_PARAMS))

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------
$(LANE_HASH)/floorplan.sha: $(LANE_NETLIST) $(LANE_STAGES) FORCE
	$(call stage_hash,$(LANE_VIEWS))

$(LANE_DIR)/2_floorplan.odb: $(LANE_HASH)/floorplan.sha
	$(call layout,flow/lane/floorplan.tcl,$(LANE_DIR),2_floorplan)

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------
$(LANE_HASH)/place.sha: $(LANE_DIR)/2_floorplan.odb $(LANE_PLACE) FORCE
	$(call stage_hash,$(LANE_VIEWS))

$(LANE_DIR)/3_place.odb: $(LANE_HASH)/place.sha
	$(call layout,flow/lane/place.tcl,$(LANE_DIR),3_place)

# ----------------------------------------------------------------------------
# Detailed placement and repair
# ----------------------------------------------------------------------------
$(LANE_HASH)/dplace.sha: $(LANE_DIR)/3_place.odb $(LANE_SDC_FILES) flow/lane/read_views.tcl flow/lane/dplace.tcl \
                         flow/lane/reports.tcl flow/scan_enable_hold.tcl FORCE
	$(call stage_hash,$(LIBS_FF) $(LANE_VIEWS))

$(LANE_DIR)/4_dplace.odb: $(LANE_HASH)/dplace.sha
	$(call layout,flow/lane/dplace.tcl,$(LANE_DIR),4_dplace)

# ----------------------------------------------------------------------------
# Clock tree and repair with propagated clocks
# ----------------------------------------------------------------------------
$(LANE_HASH)/cts.sha: $(LANE_DIR)/4_dplace.odb $(LANE_ROUTED) flow/lane/cts.tcl flow/clock_gates.tcl flow/spares.tcl FORCE
	$(call stage_hash,$(LIBS_FF) $(LANE_VIEWS))

$(LANE_DIR)/5_cts.odb: $(LANE_HASH)/cts.sha
	$(call layout,flow/lane/cts.tcl,$(LANE_DIR),5_cts)

# ----------------------------------------------------------------------------
# Global and detailed routing, fillers
# ----------------------------------------------------------------------------
$(LANE_HASH)/route.sha: $(LANE_DIR)/5_cts.odb $(LANE_ROUTED) flow/lane/route.tcl FORCE
	$(call stage_hash,$(LIBS_FF) $(LANE_VIEWS))

$(LANE_DIR)/6_route.odb: $(LANE_HASH)/route.sha
	$(call layout,flow/lane/route.tcl,$(LANE_DIR),6_route)

# ----------------------------------------------------------------------------
# Timing repair on the routed database
# ----------------------------------------------------------------------------
$(LANE_HASH)/eco.sha: $(LANE_DIR)/6_route.odb $(LANE_ROUTED) flow/lane/eco.tcl FORCE
	$(call stage_hash,$(LIBS_FF) $(LANE_VIEWS))

$(LANE_DIR)/6_eco.odb: $(LANE_HASH)/eco.sha
	$(call layout,flow/lane/eco.tcl,$(LANE_DIR),6_eco)

# ----------------------------------------------------------------------------
# Final database, DEF, netlist and GDS
# ----------------------------------------------------------------------------
$(LANE_HASH)/final.sha: $(LANE_DIR)/6_eco.odb $(LANE_ROUTED) flow/lane/final.tcl FORCE
	$(call stage_hash,$(LIBS_FF) $(LANE_VIEWS))

$(LANE_DIR)/6_final.odb: $(LANE_HASH)/final.sha
	$(call layout,flow/lane/final.tcl,$(LANE_DIR),6_final)

$(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v: $(LANE_DIR)/6_final.odb
	@test -f $@

# Cells are kept as instances and take their layout from the kit's GDS.
# The banks have none and stay empty.
$(LANE_HASH)/stream.sha: $(LANE_DIR)/6_final.def flow/lane/stream.py $(KIT_HASH) FORCE
	$(call stage_hash,$(LANE_CELL_GDS) $(CELL_LEFS) $(MACRO_LEFS))

$(LANE_DIR)/6_final.gds: $(LANE_HASH)/stream.sha
	$(PYTHON_EXE) flow/lane/stream.py $(LANE_DIR)/6_final.def $@ $(LANE_CELL_GDS) > $(LANE_DIR)/logs/6_stream.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/6_stream.log; exit 1; }

# ----------------------------------------------------------------------------
# Abstract of the final partition, one session a corner
# ----------------------------------------------------------------------------
# Written again on every run and kept only if its text changed, so a mode
# file put back with an old time still reaches the abstract.
$(LANE_DIR)/abstract/ifm_lane_abstract.sdc: $(LANE_MODE_SDC) FORCE
	@mkdir -p $(@D)
	@sed -e '/set_driving_cell/d' -e '/set_case_analysis/d' $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(LANE_HASH)/abstract.sha: $(LANE_DIR)/6_final.odb $(LANE_DIR)/abstract/ifm_lane_abstract.sdc $(KIT_HASH) \
                           flow/lane/read_views.tcl flow/lane/abstract.tcl FORCE
	$(call stage_hash,$(LIBS_FF) $(LIBS_TT) $(LANE_VIEWS))

# The slow session writes the LEF as well.
$(LANE_LEF): $(LANE_LIB_SS)
	@test -f $@

$(LANE_DIR)/abstract/ifm_lane_%.lib: $(LANE_HASH)/abstract.sha
	$(call layout,flow/lane/abstract.tcl,$(LANE_DIR),5_abstract_$*,CORNER=$*)

# ----------------------------------------------------------------------------
# Continuous integration: through global placement
# ----------------------------------------------------------------------------
ci-lane: $(LANE_DIR)/3_place.odb
	$(call layout,flow/lane/ci_checks.tcl,$(LANE_DIR),ci_checks)

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
equiv-lane: $(LANE_DIR)/3_place.odb
	$(call equivalence,ifm_lane,$(LANE_RTL),$(LANE_DIR)/3_place.v,$(LANE_DIR)/synth_stages,$(LANE_DIR)/equivalence)
