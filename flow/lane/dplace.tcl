# ============================================================================
# dplace.tcl  Lane repair, detailed placement and timing repair
# ============================================================================

# Setup is repaired at the slow corner and hold at both, since the lane
# inputs may change early and hold is tightest at the fast corner.
set db_in   3_place.odb
set corners {ss ff}
source flow/lane/read_views.tcl
read_sdc constraints/ifm_lane_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M5 -clock M2-M5

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The scan enable tree is built here by electrical repair alone and then
# kept out of setup repair.
source flow/scan_enable_hold.tcl
hold_scan_enable 0
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# ----------------------------------------------------------------------------
# Setup repair, ideal clocks
# ----------------------------------------------------------------------------
# Hold waits for the tree. Repaired against ideal clocks, it added about 700
# buffers that the propagated clocks did not need.
estimate_parasitics -placement
hold_scan_enable 1
repair_timing -setup -repair_tns 100
hold_scan_enable 0
detailed_placement
check_placement -verbose

# Every legal cell and bank now sits on the grid
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
global_route -allow_congestion -verbose -congestion_report_file $level/reports/4_dplace_congestion.rpt

estimate_parasitics -placement
set stage 4_dplace
source flow/lane/reports.tcl

write_db  $level/4_dplace.odb
write_def $level/4_dplace.def
