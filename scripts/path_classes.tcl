# ============================================================================
# path_classes.tcl  Worst setup path of each path class
# ============================================================================

set level    $::env(CLASS_LEVEL)
set database $::env(CLASS_DB)
set output   $::env(CLASS_OUT)
if {![file exists $database]} {
    puts "FAIL  path_classes  no $database"
    exit 1
}
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Slow corner, functional mode
# ----------------------------------------------------------------------------
set libraries [concat $::env(LIBS_SS) $::env(MACRO_LIBS)]
if {$level eq "ifm_top"} {
    lappend libraries $::env(LANE_LIB_SS)
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $database

# Placed databases get ideal clocks; from the tree on, port delays count
# from the mean arrival and clocks are propagated
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc constraints/$level.sdc
if {$tree} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Classes: name, start pins, end pins
# ----------------------------------------------------------------------------
proc register_pins {pattern pin} {
    return [get_pins -quiet "$pattern/$pin"]
}

if {$level eq "ifm_lane"} {
    set classes [list \
        [list repair_product  [register_pins u_repair.difference_* CLK] [register_pins u_repair.head_data* D]] \
        [list repair_other    [register_pins u_repair.* CLK]            [register_pins u_repair.* D]] \
        [list median_loop     [register_pins u_median.* CLK]            [register_pins u_median.* D]] \
        [list bank_read       [get_pins u_bank_array.u_bank*.u_sram/clk] [all_registers -data_pins]] \
        [list bank_write      [all_registers -clock_pins]               [get_pins u_bank_array.u_bank*.u_sram/*_in*]] \
        [list floor_logmag    [register_pins u_floor.* CLK]             [register_pins u_floor.* D]] \
        [list chain           [register_pins u_chain.* CLK]             [all_registers -data_pins]] \
        [list port_inputs     [all_inputs]                              [all_registers -data_pins]] \
        [list port_outputs    [all_registers -clock_pins]               [all_outputs]] \
        [list any             {}                                        {}]]
} else {
    set lanes [get_cells u_lane*]
    set classes [list \
        [list tile_lanes      [register_pins u_tile_* CLK]              [get_pins -of_objects $lanes -filter "name =~ tin_*"]] \
        [list tile_ready      [get_pins -of_objects $lanes -filter "name == tin_ready"] [all_registers -data_pins]] \
        [list chain_hops      [get_pins -of_objects $lanes -filter "name =~ chain_out*"] [get_pins -of_objects $lanes -filter "name =~ chain_in*"]] \
        [list chain_combiner  [get_pins -of_objects $lanes -filter "name =~ chain_out*"] [all_registers -data_pins]] \
        [list repaired_out    [get_pins -of_objects $lanes -filter "name =~ tout_*"] [all_registers -data_pins]] \
        [list collector       [register_pins u_collector.* CLK]         [all_registers -data_pins]] \
        [list lane_inputs     [all_registers -clock_pins]               [get_pins -of_objects $lanes -filter "direction == input && name != clk"]] \
        [list port_inputs     [all_inputs]                              {}] \
        [list port_outputs    {}                                        [all_outputs]] \
        [list register_port   [register_pins u_reg_port.* CLK]          [all_registers -data_pins]] \
        [list resets          [register_pins u_*reset_sync.* CLK]       {}] \
        [list any             {}                                        {}]]
}

# ----------------------------------------------------------------------------
# Depth and threshold voltage of a path's data part
# ----------------------------------------------------------------------------
proc data_cells {path_end} {
    set pins [lreverse [[$path_end path] pins]]
    set first 0
    set index 0
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            set master [get_property $cell ref_name]
            set name [get_property $pin lib_pin_name]
            if {[regexp {^(SDF|DFF|DHL|fakeram|ifm_lane)} $master] && [get_property $pin direction] ne "output"
                && [regexp {^(CLK|clk)$} $name]} {
                set first $index
            }
        }
        incr index
    }
    set cells {}
    foreach pin [lrange $pins [expr {$first + 1}] end] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [get_property $pin direction] eq "output"} {
            lappend cells [get_property $cell ref_name]
        }
    }
    return $cells
}

set file [open $output w]
puts $file [format "%-16s %9s %9s %6s %5s %5s %5s  %s" class slack_ps arrival depth rvt lvt slvt "start -> end"]
foreach class $classes {
    lassign $class name from to
    set arguments [list -path_delay max -group_path_count 1 -sort_by_slack]
    if {$from ne ""} {
        lappend arguments -from $from
    }
    if {$to ne ""} {
        lappend arguments -to $to
    }
    if {($from eq "" && $to eq "" && $name ne "any") || [catch {set ends [find_timing_paths {*}$arguments]}] } {
        puts $file [format "%-16s %9s" $name "none"]
        continue
    }
    if {[llength $ends] == 0} {
        puts $file [format "%-16s %9s" $name "none"]
        continue
    }
    set end [lindex $ends 0]
    set cells [data_cells $end]
    set counts [dict create R 0 L 0 SL 0]
    set depth 0
    foreach master [lrange $cells 0 end-1] {
        incr depth
        if {[regexp {_(R|L|SL)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
    set pins [[$end path] pins]
    set start [get_full_name [lindex $pins end]]
    foreach pin [lreverse $pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [regexp {^(SDF|DFF|fakeram|ifm_lane)} [get_property $cell ref_name]]
            && [get_property $pin direction] eq "output"} {
            set start [get_full_name $pin]
            break
        }
    }
    puts $file [format "%-16s %9.1f %9.1f %6d %5d %5d %5d  %s -> %s" $name [expr {[$end slack] * 1e12}] \
        [expr {[[$end path] arrival] * 1e12}] $depth [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
        $start [get_full_name [lindex $pins 0]]]
}
close $file
puts [exec cat $output]
