# ============================================================================
# route.tcl  Top detailed route
# ============================================================================

set db_in   5_groute.odb
set corners {ss ff}
source flow/top/read_views.tcl

# The guides are made again in this session for the detailed router
global_route -congestion_report_file $level/reports/6_route_congestion.rpt

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $level/reports/6_route_drc.rpt \
  -verbose              1

write_db  $level/6_route.odb
write_def $level/6_route.def

# ----------------------------------------------------------------------------
# Figures on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/ifm_top_flow.sdc
set_propagated_clock [all_clocks]
set stage 6_route
source flow/top/reports.tcl
source flow/top/tap_report.tcl
source flow/top/drc_count.tcl
