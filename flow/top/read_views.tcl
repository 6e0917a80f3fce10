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

read_sdc constraints/ifm_top_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Supply layers, resistance from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -fitted
set_layer_rc -layer M9 -resistance 8.9e-3 -fitted

set_dont_use $::env(DONT_USE)

# Clock nets that reach no register or macro pin, the H-tree and the upper
# levels of the register trees, stay on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7
