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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Twelve clusters, one in each of six columns and two bands of the logic
# below the banks, each at the centre of the cells that the first placement
# put there. They are made before the chains, which take their flops.
source flow/spares.tcl
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set logic_top  [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
                  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : 1e12}}]]
set columns    6
set bands      2
set column_width [expr {([$core xMax] - [$core xMin]) / $columns}]
set band_height  [expr {($logic_top - [$core yMin]) / $bands}]
array set sum {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $column_width))}]
  set band   [expr {min($bands - 1, max(0, ($y - [$core yMin]) / $band_height))}]
  lappend sum($column,$band) [list $x $y]
}
set rows  [spare_rows]
set clock [$block findNet clk]
for {set band 0} {$band < $bands} {incr band} {
  for {set column 0} {$column < $columns} {incr column} {
    if {[info exists sum($column,$band)]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap place $sum($column,$band) {lindex $place 0}]] / double([llength $sum($column,$band)]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap place $sum($column,$band) {lindex $place 1}]] / double([llength $sum($column,$band)]))}]
    } else {
      set x [expr {[$core xMin] + round(($column + 0.5) * $column_width)}]
      set y [expr {[$core yMin] + round(($band + 0.5) * $band_height)}]
    }
    spare_cluster rows c${column}b${band} lane $x $y $clock
  }
}
spare_summary

# The spares join the supply nets now, since the grid's global connection
# ran before they existed
global_connect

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
