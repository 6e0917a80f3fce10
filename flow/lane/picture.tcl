# ============================================================================
# picture.tcl  Layout picture of a lane stage from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The image is drawn by a hidden window, so the drawing commands run inside
# it and the window closes when they are done.
gui::show {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock"  visible false
    gui::set_display_controls "Nets/Power"  visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 800 $::env(PICTURE_PNG)
} false
