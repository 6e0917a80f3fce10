# ============================================================================
# dplace.tcl  Top repair, detailed placement and timing repair
# ============================================================================

# Setup is repaired at the slow corner and hold at both. The port inputs
# have no minimum delay, so their hold is tightest at the fast corner.
set db_in   3_place.odb
set corners {ss ff}
source flow/top/read_views.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Every port gets a buffer of its own, which sign-off asks for even where
# the port goes straight to a flop. The scan enable tree is built here by
# electrical repair alone and then kept out of setup repair.
source flow/scan_enable_hold.tcl
hold_scan_enable 0
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
improve_placement

# ----------------------------------------------------------------------------
# Timing repair, ideal clocks
# ----------------------------------------------------------------------------

# Hold is repaired only to a small margin until the clock tree exists
estimate_parasitics -placement
hold_scan_enable 1
repair_timing -setup -repair_tns 100
hold_scan_enable 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

global_route -verbose -allow_congestion -congestion_report_file $level/reports/4_dplace_congestion.rpt

estimate_parasitics -placement
set stage 4_dplace
source flow/top/reports.tcl

write_db  $level/4_dplace.odb
write_def $level/4_dplace.def
