# ============================================================================
# image_routed.tcl  Layout picture of the routed top from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LANE_LEF)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Signal wires and the partitions' outlines; the supply grid and the cells
# would cover both at this size
gui::set_display_controls "Nets/Power"           visible false
gui::set_display_controls "Nets/Ground"          visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 700 -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
  $::env(IMAGE_FILE)
