# ============================================================================
# flat_timing.tcl  Flat setup, hold and partition port budgets
# ============================================================================

source scripts/flat_views.tcl

set period            941.0
set setup_uncertainty 28.0
set hold_uncertainty  10.0

# ----------------------------------------------------------------------------
# Budgets of the partition constraints
# ----------------------------------------------------------------------------
set file [open constraints/ifm_lane.sdc]
set text [read $file]
close $file
foreach name {input_max input_min output_max output_min} {
    if {![regexp -line "^set\\s+$name\\s+(-?\[0-9.\]+)\\s*$" $text -> value]} {
        puts "FAIL  flat_timing   no $name budget in constraints/ifm_lane.sdc"
        exit 1
    }
    set budget($name) $value
}
puts "INFO  budgets       inputs $budget(input_min) / $budget(input_max) ps, outputs $budget(output_min) / $budget(output_max) ps"

# ----------------------------------------------------------------------------
# Flat slack
# ----------------------------------------------------------------------------
set failed 0
proc verdict {passed name text} {
    incr ::failed [expr {!$passed}]
    puts [format "%-4s  %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

set setup [worst_slack -max]
set hold  [worst_slack -min]
verdict [expr {$setup >= 0}] setup [format "%7.1f ps worst, %.1f ps total negative, $mode at $corner" $setup [total_negative_slack -max]]
verdict [expr {$hold >= 0}]  hold  [format "%7.1f ps worst, %.1f ps total negative, $mode at $corner" $hold [total_negative_slack -min]]

# ----------------------------------------------------------------------------
# Port budgets at each partition instance
# ----------------------------------------------------------------------------
# Times count from the mean clock arrival at the instance's registers. An
# input holds its budget when the top delivers it inside the input window.
# An output holds its budget when the top requires it no earlier, and holds
# it no longer, than the output delays promised the partition. Pin times are
# read at the leaf pins that the boundary net meets inside the partition,
# which adds the partition's own wire and is on the safe side. The budgets
# are those of the functional mode, so the shift mode stops before them. The
# clock pin and the scan ports, which that mode holds still, are left out.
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
        puts "FAIL  flat_timing   no register clock arrival in $instance"
        exit 1
    }
    return [expr {$total / $count}]
}

if {$mode ne "func"} {
    if {$failed} {
        exit 1
    }
    exit 0
}

set skipped_ports {clk scan_en scan_in scan_out}
foreach instance $instances {
    set mean [mean_arrival $instance]
    set worst(input_max)  -1e9
    set worst(input_min)  1e9
    set worst(output_max) 1e9
    set worst(output_min) -1e9
    set unjudged {}
    set ports 0

    foreach boundary [get_pins $instance/*] {
        set port [get_property $boundary lib_pin_name]
        if {$port eq "" } {
            set port [lindex [split [get_full_name $boundary] /] end]
        }
        if {[regsub {\[.*} $port ""] in $skipped_ports} {
            continue
        }
        set direction [get_property $boundary direction]
        set inside {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
            set name [get_full_name $pin]
            if {$name ne "$instance/$port" && [string match $instance/* $name]} {
                set pin_direction [get_property $pin direction]
                if {($direction eq "input" && $pin_direction eq "input") || ($direction eq "output" && $pin_direction eq "output")} {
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
            if {$direction eq "input"} {
                if {[llength $late] && [llength $early]} {
                    set worst(input_max) [expr {max($worst(input_max), [tcl::mathfunc::max {*}$late] - $mean)}]
                    set worst(input_min) [expr {min($worst(input_min), [tcl::mathfunc::min {*}$early] - $mean)}]
                }
            } else {
                set setup_slack [get_property $pin slack_max]
                set hold_slack  [get_property $pin slack_min]
                if {[llength $late] && [string is double -strict $setup_slack] && abs($setup_slack) < 1e6} {
                    set required [expr {[tcl::mathfunc::max {*}$late] + $setup_slack - $mean}]
                    set worst(output_max) [expr {min($worst(output_max), $required)}]
                }
                if {[llength $early] && [string is double -strict $hold_slack] && abs($hold_slack) < 1e6} {
                    set required [expr {[tcl::mathfunc::min {*}$early] - $hold_slack - $mean}]
                    set worst(output_min) [expr {max($worst(output_min), $required)}]
                }
            }
        }
    }

    # Output windows as the partition saw them
    set output_required [expr {$period - $setup_uncertainty - $budget(output_max)}]
    set output_hold     [expr {$hold_uncertainty + $budget(output_min)}]

    verdict [expr {$worst(input_max) <= $budget(input_max)}] budget_in \
        [format "%7.1f ps latest input arrival at $instance, budget %s ps" $worst(input_max) $budget(input_max)]
    verdict [expr {$worst(input_min) >= $budget(input_min)}] budget_in \
        [format "%7.1f ps earliest input arrival at $instance, budget %s ps" $worst(input_min) $budget(input_min)]
    verdict [expr {$worst(output_max) >= $output_required}] budget_out \
        [format "%7.1f ps earliest output requirement at $instance, budget %.1f ps" $worst(output_max) $output_required]
    verdict [expr {$worst(output_min) <= $output_hold}] budget_out \
        [format "%7.1f ps latest output hold requirement at $instance, budget %.1f ps" $worst(output_min) $output_hold]
    set text "$ports pins judged at $instance"
    if {[llength $unjudged]} {
        append text ", [llength $unjudged] without a leaf pin inside ([lrange $unjudged 0 7])"
    }
    verdict [expr {[llength $unjudged] == 0}] budget_pins $text
}

if {$failed} {
    exit 1
}
