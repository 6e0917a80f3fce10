# ============================================================================
# image.tcl  Layout picture of a top stage from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LANE_LEF)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Single cells are below a pixel at this size, so their density is shown
# instead. The supply grid would hide it.
gui::set_display_controls "Nets/Power"                  visible false
gui::set_display_controls "Nets/Ground"                 visible false
gui::set_display_controls "Instances/Physical/*"        visible false
gui::set_display_controls "Misc/Instances/Names"        visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 900 -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
  $::env(IMAGE_FILE)
