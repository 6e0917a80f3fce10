# ============================================================================
# read_views.tcl  Kit views and timing corners for lane stages
# ============================================================================

set level $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

# Corners of the session: the slow one unless the stage names others
set libraries [dict create ss $::env(LIBS_SS) ff $::env(LIBS_FF) tt $::env(LIBS_TT)]
if {[info exists ::env(CORNER)]} {
    set corners [list $::env(CORNER)]
} elseif {![info exists corners]} {
    set corners {ss}
}
set corner [lindex $corners 0]

if {[llength $corners] == 1} {
    foreach lib [concat [dict get $libraries $corner] $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
} else {
    define_corners {*}$corners
    foreach name $corners {
        foreach lib [concat [dict get $libraries $name] $::env(MACRO_LIBS)] {
            read_liberty -corner $name $lib
        }
    }
}

if {[info exists db_in]} {
    read_db $level/$db_in
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}
