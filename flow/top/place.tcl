# ============================================================================
# place.tcl  Top global placement and scan chains
# ============================================================================

set db_in 2_floorplan.odb
source flow/top/read_views.tcl

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# Chains are ordered by where the flops land, then placement is redone with
# the chains in the netlist
global_placement -skip_io -density 0.55
source flow/top/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

# The top's cells fill under a tenth of its rows. A local density of 0.55
# keeps each unit gathered near its pins rather than spread over the band.
source flow/scan_enable_hold.tcl
hold_scan_enable 1
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

estimate_parasitics -placement
set stage 3_place
source flow/top/reports.tcl

write_db  $level/3_place.odb
write_def $level/3_place.def
