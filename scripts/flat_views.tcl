# ============================================================================
# flat_views.tcl  Both levels linked flat with their parasitics
# ============================================================================

set flat   $::env(FLAT_DIR)
set corner $::env(CORNER)
set mode   $::env(FLAT_MODE)
set_thread_count $::env(THREADS)

foreach file [list $flat/ifm_lane.v $flat/ifm_lane.spef $flat/ifm_lane.source \
                   $flat/ifm_top.v $flat/ifm_top.spef $flat/ifm_top.source $flat/ifm_top.places] {
    if {![file exists $file]} {
        puts "FAIL  flat views    missing $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------
# The partition enters as its own netlist, so its Liberty view is not read.
set libraries [dict create ss $::env(LIBS_SS) ff $::env(LIBS_FF)]
foreach lib [concat [dict get $libraries $corner] $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $flat/ifm_lane.v
read_verilog $flat/ifm_top.v
link_design ifm_top

set instances {u_lane0 u_lane1 u_lane2 u_lane3}
foreach instance $instances {
    if {[get_cells -quiet $instance] eq "" || [get_property [get_cells $instance] ref_name] ne "ifm_lane"} {
        puts "FAIL  flat views    no partition instance $instance"
        exit 1
    }
}
read_spef $flat/ifm_top.spef
foreach instance $instances {
    read_spef -path $instance $flat/ifm_lane.spef
}

proc source_of {level} {
    set file [open $::flat/$level.source]
    set words [gets $file]
    close $file
    return $words
}
puts "INFO  parasitics    ifm_top [source_of ifm_top], ifm_lane [source_of ifm_lane] at [join $instances {, }]"

# ----------------------------------------------------------------------------
# Constraints of the mode, clocks through the built trees
# ----------------------------------------------------------------------------
set sdc [dict get {func constraints/ifm_top.sdc shift constraints/ifm_top_shift.sdc} $mode]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's SDC derates only its own flag memories. The banks inside the
# partitions take the derate of the partition's SDC here, delays and checks.
set banks [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $banks
set_timing_derate -late  -cell_delay 1.10 $banks
set_timing_derate -early -cell_check 1.10 $banks
set_timing_derate -late  -cell_check 1.10 $banks
puts "INFO  session       mode $mode, corner $corner, $sdc"

# Clock reconvergence pessimism removal
set sta_crpr_enabled 1
set sta_crpr_mode    same_pin
puts "INFO  crpr          on ($sta_crpr_mode), the common clock path's derate pessimism is removed from every slack"
