# ============================================================================
# read_views.tcl  Kit, partition and design views for top stages
# ============================================================================

set level $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

# Corners of the session: the slow one unless the stage names others
if {![info exists corners]} {
  set corners {ss}
}
set libraries [dict create \
  ss [concat $::env(LIBS_SS) $::env(MACRO_LIBS) $::env(LANE_LIB_SS)] \
  ff [concat $::env(LIBS_FF) $::env(MACRO_LIBS) $::env(LANE_LIB_FF)]]

if {[llength $corners] == 1} {
  foreach lib [dict get $libraries $corners] {
    read_liberty $lib
  }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $level/$db_in

read_sdc constraints/ifm_top.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Supply layers, resistance from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -fitted
set_layer_rc -layer M9 -resistance 8.9e-3 -fitted

set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M2-M7
