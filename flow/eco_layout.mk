# ============================================================================
# eco_layout.mk  Metal-only ECO of the routed top on its spares
# ============================================================================

ECO_LAYOUT_DIR     := $(BUILD)/eco
ECO_LAYOUT_SCRIPTS := flow/eco/top_eco.tcl flow/eco/route_nets.tcl flow/eco/final_eco.tcl flow/eco/report_eco.tcl \
                      flow/eco/wiring.py flow/top/drc_count.tcl
ECO_LAYOUT_KINDS   := odb def v gds

.PHONY: eco-trial eco-layout
.PRECIOUS: $(ECO_LAYOUT_DIR)/%/hash/layout.sha $(ECO_LAYOUT_DIR)/%/hash/layout_gds.sha

eco-trial:  $(foreach kind,$(ECO_LAYOUT_KINDS),$(ECO_LAYOUT_DIR)/trial/6_final.$(kind))
eco-layout: $(foreach kind,$(ECO_LAYOUT_KINDS),$(ECO_LAYOUT_DIR)/ifm_top/6_final.$(kind))

# ----------------------------------------------------------------------------
# Edits, route of the changed nets, splice and final views
# ----------------------------------------------------------------------------
# Each folder under build/eco holds its edit list. The stage starts from the
# base's final database and DEF, which make rebuilds from the frozen RTL and
# scripts. The final views take their names only once the checks and
# reports have passed, so a failed stage leaves none and runs again.
$(ECO_LAYOUT_DIR)/%/hash/layout.sha: $(ECO_LAYOUT_DIR)/%/edits.tsv $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def \
                                     $(LANE_LEF) $(ECO_LAYOUT_SCRIPTS) $(TOP_ROUTED) FORCE
	$(call stage_hash,$(TOP_SETTINGS))

$(ECO_LAYOUT_DIR)/%/6_final.odb: $(ECO_LAYOUT_DIR)/%/hash/layout.sha
	rm -f $(foreach kind,$(ECO_LAYOUT_KINDS),$(@D)/6_final.$(kind))
	$(call layout,flow/eco/top_eco.tcl,$(@D),6_eco_edit,$(TOP_VIEWS) ECO_START=../../ifm_top/6_final.odb \
	  ECO_EDITS=$(@D)/edits.tsv)
	$(call layout,flow/eco/route_nets.tcl,$(@D),6_eco_route,$(TOP_VIEWS))
	python3 flow/eco/wiring.py splice --edit $(@D)/6_eco_edit.def --routed $(@D)/6_eco_route.def \
	  --nets $(@D)/eco_nets.txt --joins $(@D)/eco_joins.txt --tech-lef $(TECH_LEF) --out $(@D)/6_eco_splice.def
	$(call layout,flow/eco/final_eco.tcl,$(@D),6_eco_final,$(TOP_VIEWS))
	python3 flow/eco/wiring.py check --base $(TOP_DIR)/6_final.def --final $(@D)/6_eco_final.def \
	  --nets $(@D)/eco_nets.txt --tech-lef $(TECH_LEF) --report $(@D)/reports/eco_wiring.rpt
	$(call layout,flow/eco/report_eco.tcl,$(@D),6_eco_report,$(TOP_VIEWS))
	for kind in def v odb; do mv $(@D)/6_eco_final.$$kind $(@D)/6_final.$$kind; done

$(ECO_LAYOUT_DIR)/%/6_final.def $(ECO_LAYOUT_DIR)/%/6_final.v: $(ECO_LAYOUT_DIR)/%/6_final.odb
	@test -f $@

# ----------------------------------------------------------------------------
# GDS, made as the base's
# ----------------------------------------------------------------------------
$(ECO_LAYOUT_DIR)/%/hash/layout_gds.sha: $(ECO_LAYOUT_DIR)/%/6_final.def flow/top/stream.py $(TOP_LANE_GDS) $(LANE_LEF) \
                                         $(KIT_HASH) FORCE
	$(call stage_hash,$(TOP_CELL_GDS) $(CELL_LEFS) $(MACRO_LEFS))

$(ECO_LAYOUT_DIR)/%/6_final.gds: $(ECO_LAYOUT_DIR)/%/hash/layout_gds.sha
	LANE_LEF=$(LANE_LEF) $(PYTHON_EXE) flow/top/stream.py $(@D)/6_final.def $@ $(TOP_CELL_GDS) $(TOP_LANE_GDS) \
	  > $(@D)/logs/6_stream.log 2>&1 || { tail -20 $(@D)/logs/6_stream.log; exit 1; }
