# ============================================================================
# place.tcl  Lane global placement with scan chains
# ============================================================================

set db_in 2_floorplan.odb
source flow/lane/read_views.tcl
read_sdc constraints/ifm_lane_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M5 -clock M2-M5

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
# Chains are ordered by where the flops land, then placement is redone with
# the chains in the netlist.
global_placement -skip_io -density 0.60
source flow/lane/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
source flow/scan_enable_hold.tcl
hold_scan_enable 1
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
set stage 3_place
source flow/lane/reports.tcl

write_db  $level/3_place.odb
write_def $level/3_place.def
write_verilog $level/3_place.v
