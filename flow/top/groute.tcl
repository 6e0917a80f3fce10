# ============================================================================
# groute.tcl  Top global route and repair on its wires
# ============================================================================

set db_in   5_cts.odb
set corners {ss ff}
source flow/top/read_views.tcl

# The port budgets follow the mean clock arrival, so the SDC is read again
# whenever the wires are priced anew
set ::clock_tree_built 1
read_sdc constraints/ifm_top_flow.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion the route stops on any overflow
global_route -congestion_report_file $level/reports/5_groute_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_sdc constraints/ifm_top_flow.sdc
set_propagated_clock [all_clocks]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -hold_missed_only
detailed_placement
check_placement -verbose
global_connect

global_route -verbose -congestion_report_file $level/reports/5_groute_congestion.rpt

estimate_parasitics -global_routing
read_sdc constraints/ifm_top_flow.sdc
set_propagated_clock [all_clocks]
set stage 5_groute
source flow/top/reports.tcl
source flow/top/tap_report.tcl

write_db  $level/5_groute.odb
write_def $level/5_groute.def
