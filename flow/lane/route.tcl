# ============================================================================
# route.tcl  Lane global and detailed routing, fillers
# ============================================================================

set db_in   5_cts.odb
set corners {ss ff}
source flow/lane/read_views.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M5 -clock M2-M5

# The port budgets follow the mean clock arrival, so the SDC is read again
# whenever the wires are priced anew.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/ifm_lane_flow.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
global_route -congestion_report_file $level/reports/6_route_congestion.rpt

estimate_parasitics -global_routing
read_sdc constraints/ifm_lane_flow.sdc
set_propagated_clock [all_clocks]
repair_timing -setup -repair_tns 100
# Ends that meet the margin get no padding here. The last repair sets the
# final margin.
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -hold_missed_only
detailed_placement
check_placement -verbose
global_route -congestion_report_file $level/reports/6_route_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M5 \
    -output_drc           $level/reports/6_route_drc.rpt \
    -verbose              1

# ASAP7's technology LEF has no antenna rules, so this check can find
# nothing. It runs to keep the step in place.
check_antennas -report_file $level/reports/6_route_antenna.rpt

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db  $level/6_route.odb
write_def $level/6_route.def

# ----------------------------------------------------------------------------
# Checks and figures on extracted wires
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $level/reports/6_route_drc_final.rpt
set file [open $level/reports/6_route_drc_final.rpt]
set violations [regexp -all -nocase {violation type} [read $file]]
close $file

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc constraints/ifm_lane_flow.sdc
set_propagated_clock [all_clocks]
set stage 6_route
source flow/lane/reports.tcl
source flow/lane/clock_report.tcl

set file [open $level/reports/$stage.rpt a]
puts $file [format "%-16s %12d" router_violations $violations]
close $file
