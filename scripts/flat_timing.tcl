# ============================================================================
# flat_timing.tcl  Flat setup, hold and partition port budgets
# ============================================================================

source scripts/flat_views.tcl

set margin_file $flat/margins_$mode-$corner.txt
file delete -force $margin_file

set failed 0
proc verdict {passed name text} {
    incr ::failed [expr {!$passed}]
    puts [format "%-4s  %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc stop {text} {
    puts "FAIL  flat_timing   $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Port groups and places
# ----------------------------------------------------------------------------
set groups    {}
set constants {}
set file [open $::env(PORT_GROUPS)]
foreach line [split [read $file] \n] {
    switch -- [lindex $line 0] {
        clock    { lassign $line - - - setup_uncertainty hold_uncertainty }
        constant { lappend constants [lindex $line 1] }
        group    { lappend groups [lrange $line 1 end] }
    }
}
close $file
if {![llength $groups] || ![info exists setup_uncertainty]} {
    stop "no port groups in $::env(PORT_GROUPS)"
}
set period [get_property [get_clocks clk] period]

set spine ""
set units [dict create]
set lanes [dict create]
set file [open $flat/ifm_top.places]
foreach line [split [read $file] \n] {
    switch -- [lindex $line 0] {
        spine { set spine [lindex $line 1] }
        unit  { dict set units [lindex $line 1] [lindex $line 2] }
        lane  { dict set lanes [lindex $line 1] [expr {([lindex $line 2] + [lindex $line 4]) / 2}] }
    }
}
close $file
if {$spine eq "" || [dict size $lanes] != 4} {
    stop "no spine or partition places in $flat/ifm_top.places"
}

# ----------------------------------------------------------------------------
# Flat slack
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

set setup [worst_slack -max]
set hold  [worst_slack -min]
verdict [expr {$setup >= 0}] setup [format "%7.1f ps worst, %.1f ps total negative, $mode at $corner" $setup [total_negative_slack -max]]
verdict [expr {$hold >= 0}]  hold  [format "%7.1f ps worst, %.1f ps total negative, $mode at $corner" $hold [total_negative_slack -min]]

# ----------------------------------------------------------------------------
# Worst paths by place
# ----------------------------------------------------------------------------
# Owner of a pin: the partition instance, or the top unit whose name the
# register keeps
proc owner {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
        return $lane
    }
    return [lindex [split [lindex [split $name /] 0] .] 0]
}

# Worst path of a query as {slack start end crpr}, or {} if none is timed.
# The clock reconvergence credit is read from the path report, which goes
# to the log.
proc worst_path {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                                   [get_full_name [get_property $path endpoint]]]
        }
    }
    if {![llength $worst]} {
        return {}
    }
    with_output_to_variable text [list report_checks -path_delay $delay {*}$args -digits 1]
    puts $text
    set crpr 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
    return [concat $worst [expr {abs($crpr)}]]
}

# Per instance: every path that starts or ends inside it
foreach instance $instances {
    set cells [get_cells $instance/*]
    foreach {delay name} {max setup min hold} {
        set from [worst_path $delay -from $cells]
        set to   [worst_path $delay -to $cells]
        if {![llength $from] && ![llength $to]} {
            verdict 0 ${name}_inst "no timed path starts or ends in $instance"
            continue
        }
        set worst [expr {![llength $to] || ([llength $from] && [lindex $from 0] < [lindex $to 0]) ? $from : $to}]
        lassign $worst slack start end
        verdict [expr {$slack >= 0}] ${name}_inst \
            [format "%7.1f ps worst of paths from or to $instance, $mode at $corner (%s to %s)" $slack $start $end]
    }
}

# ----------------------------------------------------------------------------
# SRAM inputs
# ----------------------------------------------------------------------------
# Their checks carry the derate of the typical-only views, so the margins at
# the banks and the flag memories are given apart.
foreach master {fakeram_256x64 fakeram7_128x64} {
    set macros [get_cells -hierarchical -filter "ref_name == $master"]
    set pins [get_pins -of_objects $macros -filter "direction == input"]
    foreach {delay name} {max setup min hold} {
        set worst [worst_path $delay -to $pins]
        if {![llength $worst]} {
            verdict 0 ${name}_sram "no timed path to the pins of $master"
            continue
        }
        lassign $worst slack start end
        verdict [expr {$slack >= 0}] ${name}_sram \
            [format "%7.1f ps worst at the pins of %d %s, $mode at $corner (%s to %s)" $slack [llength $macros] \
                 $master $start $end]
    }
}

# ----------------------------------------------------------------------------
# Flag chain and tile lanes across the spine
# ----------------------------------------------------------------------------
# The chain order is read from the timed paths out of each partition's chain
# outputs, so it follows the netlist.
proc side {x} {
    return [expr {$x < $::spine ? "west" : "east"}]
}

set order {}
foreach instance $instances {
    set through [get_pins $instance/chain_out_*]
    set paths [find_timing_paths -path_delay min -through $through -group_path_count 200 -endpoint_path_count 1]
    set receivers {}
    foreach path $paths {
        set receiver [owner [get_property $path endpoint]]
        if {$receiver ne $instance && $receiver ni $receivers} {
            lappend receivers $receiver
        }
    }
    if {![llength $receivers]} {
        puts "INFO  chain_hop     no timed path out of $instance/chain_out_* in $mode"
        continue
    }
    foreach receiver $receivers {
        lappend order "$instance > $receiver"
        if {[string match u_lane* $receiver]} {
            set to [get_cells $receiver/*]
        } else {
            set to [get_cells $receiver.*]
        }
        foreach {delay name} {min chain_hold max chain_setup} {
            lassign [worst_path $delay -through $through -to $to] slack start end crpr
            if {$slack eq ""} {
                verdict 0 $name "no timed path from $instance to $receiver"
                continue
            }
            set text [format "%7.1f ps $instance to $receiver, crpr %.1f ps, $mode at $corner (%s to %s)" \
                $slack $crpr $start $end]
            verdict [expr {$slack >= 0}] $name $text
        }
    }
}
if {[llength $order]} {
    puts "INFO  chain_order   [join $order {, }]"
}

# Tile input from the dealer and tile output to the collector
foreach instance $instances {
    foreach {stream unit} {tin u_tile_dealer tout u_collector} {
        set crossing "unit place unknown"
        if {[dict exists $units $unit]} {
            set lane_side [side [dict get $lanes $instance]]
            set unit_side [side [dict get $units $unit]]
            set crossing [expr {$lane_side ne $unit_side ? "crosses the spine" : "stays $lane_side of the spine"}]
        }
        foreach {delay name} {min tile_hold max tile_setup} {
            lassign [worst_path $delay -through [get_pins $instance/${stream}_*]] slack start end crpr
            if {$slack eq ""} {
                if {$mode eq "func"} {
                    verdict 0 $name "no timed path through $instance/${stream}_*"
                } else {
                    puts "INFO  $name no timed path through $instance/${stream}_* in $mode"
                }
                continue
            }
            verdict [expr {$slack >= 0}] $name [format "%7.1f ps $instance ${stream}_*, %s, crpr %.1f ps, $mode at $corner (%s to %s)" \
                $slack $crossing $crpr $start $end]
        }
    }
}

# ----------------------------------------------------------------------------
# Port budgets at each partition instance
# ----------------------------------------------------------------------------
# Times count from the mean clock arrival at the instance's registers. An
# input holds its budget when the top delivers it inside the input window.
# An output holds its budget when the top requires it no earlier, and holds
# it no longer, than the output delays promised the partition. Pin times are
# read at the leaf pins that the boundary net meets inside the partition,
# which adds the partition's own wire and is on the safe side. Ports held
# constant by case analysis have no budget to keep. A budget that no path
# times in a mode is written as untimed.
proc pin_value {pin property} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_$edge]
        if {$value ne "" && [string is double $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    return $values
}

proc mean_arrival {instance} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[string match $instance/* [get_full_name $pin]]} {
            set value [get_property $pin arrival_max_rise]
            if {$value ne "" && [string is double $value] && abs($value) < 1e6} {
                set total [expr {$total + $value}]
                incr count
            }
        }
    }
    if {$count == 0} {
        stop "no register clock arrival in $instance"
    }
    return [expr {$total / $count}]
}

# Group of each port name, by direction
set group_of [dict create]
foreach group $groups {
    lassign $group name direction
    foreach port [lrange $group 4 end] {
        dict set group_of $direction,[regsub {\[.*} $port ""] $name
    }
}

set margins [open $margin_file.new w]
puts $margins "# Port budget margins, written by scripts/flat_timing.tcl (ps)"
puts $margins "session $mode $corner"

foreach instance $instances {
    set mean [mean_arrival $instance]
    foreach group $groups {
        set name [lindex $group 0]
        set extreme($name,in_max)  -1e9
        set extreme($name,in_min)  1e9
        set extreme($name,out_max) 1e9
        set extreme($name,out_min) -1e9
    }
    set unjudged {}
    set ports 0
    set tied [dict create]

    foreach boundary [get_pins $instance/*] {
        set port [get_property $boundary lib_pin_name]
        if {$port eq ""} {
            set port [lindex [split [get_full_name $boundary] /] end]
        }
        set base [regsub {\[.*} $port ""]
        if {$base eq "clk" || $base in $constants} {
            continue
        }
        set direction [expr {[get_property $boundary direction] eq "input" ? "in" : "out"}]
        if {![dict exists $group_of $direction,$base]} {
            lappend unjudged $port
            continue
        }
        set name [dict get $group_of $direction,$base]

        # An input tied off at the top, such as the chain head's, is a constant
        if {$direction eq "in"} {
            set drivers [get_pins -quiet -of_objects [get_nets -of_objects $boundary] -filter "direction == output"]
            set driver  [expr {[llength $drivers] ? [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name] : ""}]
            if {[string match TIE* $driver]} {
                dict incr tied $name
                incr ports
                continue
            }
        }

        # The net inside the partition, which an assign may have renamed
        set inside {}
        set inner  [[$boundary term] net]
        if {$inner eq "NULL" || $inner eq ""} {
            lappend unjudged $port
            continue
        }
        foreach pin [get_pins -quiet -of_objects $inner] {
            set pin_name [get_full_name $pin]
            if {$pin_name ne "$instance/$port" && [string match $instance/* $pin_name]} {
                set pin_direction [get_property $pin direction]
                if {($direction eq "in" && $pin_direction eq "input") || ($direction eq "out" && $pin_direction eq "output")} {
                    lappend inside $pin
                }
            }
        }
        if {[llength $inside] == 0} {
            lappend unjudged $port
            continue
        }
        incr ports

        foreach pin $inside {
            set late  [pin_value $pin arrival_max]
            set early [pin_value $pin arrival_min]
            if {$direction eq "in"} {
                if {[llength $late] && [llength $early]} {
                    set extreme($name,in_max) [expr {max($extreme($name,in_max), [tcl::mathfunc::max {*}$late] - $mean)}]
                    set extreme($name,in_min) [expr {min($extreme($name,in_min), [tcl::mathfunc::min {*}$early] - $mean)}]
                }
            } else {
                set setup_slack [get_property $pin slack_max]
                set hold_slack  [get_property $pin slack_min]
                if {[llength $late] && [string is double -strict $setup_slack] && abs($setup_slack) < 1e6} {
                    set required [expr {[tcl::mathfunc::max {*}$late] + $setup_slack - $mean}]
                    set extreme($name,out_max) [expr {min($extreme($name,out_max), $required)}]
                }
                if {[llength $early] && [string is double -strict $hold_slack] && abs($hold_slack) < 1e6} {
                    set required [expr {[tcl::mathfunc::min {*}$early] - $hold_slack - $mean}]
                    set extreme($name,out_min) [expr {max($extreme($name,out_min), $required)}]
                }
            }
        }
    }

    # Margin of each budget, and the worst of each kind at this instance
    set lowest [dict create]
    foreach group $groups {
        lassign $group name direction max min
        if {$direction eq "in"} {
            set measured [list in_max $extreme($name,in_max) in_min $extreme($name,in_min)]
            set margin   [list in_max [expr {$max - $extreme($name,in_max)}] in_min [expr {$extreme($name,in_min) - $min}]]
            set limit    [list in_max $max in_min $min]
        } else {
            set required [expr {$period - $setup_uncertainty - $max}]
            set hold_end [expr {$hold_uncertainty - $min}]
            set measured [list out_max $extreme($name,out_max) out_min $extreme($name,out_min)]
            set margin   [list out_max [expr {$extreme($name,out_max) - $required}] out_min [expr {$hold_end - $extreme($name,out_min)}]]
            set limit    [list out_max $required out_min $hold_end]
        }
        foreach kind [dict keys $margin] {
            set value [dict get $measured $kind]
            if {abs($value) > 1e8} {
                puts $margins [format "margin %-8s %-24s %-7s %s" $instance $name $kind \
                    [expr {[dict exists $tied $name] ? "tied" : "untimed"}]]
                continue
            }
            set value [dict get $margin $kind]
            puts $margins [format "margin %-8s %-24s %-7s %8.1f" $instance $name $kind $value]
            if {$value < 0} {
                verdict 0 budget [format "%7.1f ps margin of $name $kind at $instance (measured %.1f ps, budget %.1f ps)" \
                    $value [dict get $measured $kind] [dict get $limit $kind]]
            }
            if {![dict exists $lowest $kind] || $value < [lindex [dict get $lowest $kind] 0]} {
                dict set lowest $kind [list $value $name [dict get $measured $kind] [dict get $limit $kind]]
            }
        }
    }
    foreach kind {in_max in_min out_max out_min} {
        if {![dict exists $lowest $kind]} {
            if {$mode eq "func"} {
                verdict 0 budget "no $kind budget timed at $instance in $mode"
            } else {
                puts "INFO  budget        no $kind budget timed at $instance in $mode"
            }
            continue
        }
        lassign [dict get $lowest $kind] value name measured limit
        verdict [expr {$value >= 0}] budget \
            [format "%7.1f ps least $kind margin at $instance, $name (measured %.1f ps, budget %.1f ps)" $value $measured $limit]
    }
    set text "$ports pins judged at $instance"
    if {[llength $unjudged]} {
        append text ", [llength $unjudged] without a group or a leaf pin inside ([lrange $unjudged 0 7])"
    }
    verdict [expr {[llength $unjudged] == 0}] budget_pins $text
}
puts $margins "end"
close $margins
file rename -force $margin_file.new $margin_file

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
verdict [expr {$failed == 0}] flat_timing "$mode at $corner, $failed failed figures"
