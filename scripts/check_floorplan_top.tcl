# ============================================================================
# check_floorplan_top.tcl  Top die, notch and partitions against targets
# ============================================================================

set design $::env(CHECK_DESIGN)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set aspect_low        1.4
set aspect_high       1.6
set channel_max_um    12.0
set die_area_max      132500.0
set lane_area_max     21200.0
set mirror_tolerance  0.05
set places {
    u_lane0 {west north MY}
    u_lane1 {east north R0}
    u_lane2 {west south MY}
    u_lane3 {east south R0}
}

set results {}

proc report {name passed text} {
    lappend ::results $passed
    puts [format "%-4s  floorplan_top  %-10s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

# A check that stops on a Tcl error fails with that error as its text.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report $name 0 "could not be judged: [lindex [split $message \n] 0]"
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_thread_count $::env(THREADS)
if {[catch {
    read_db $design
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
} message]} {
    report design 0 "$design could not be read: [lindex [split $message \n] 0]"
    exit 1
}

set die_width    [um [$die dx]]
set die_height   [um [$die dy]]
set spine_x      [expr {$die_width / 2.0}]
set notch_left   [expr {$die_width - $die_width / 5.0}]
set notch_top    [expr {$die_height / 4.0}]

set lanes {}
foreach {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        report partitions 0 "no instance $name in $design"
        exit 1
    }
    set box [$inst getBBox]
    dict set lanes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
                               [$inst getOrient] [[$inst getMaster] getName]]
}

proc lane {name index} {
    lindex [dict get $::lanes $name] $index
}

# ----------------------------------------------------------------------------
# Die and notch
# ----------------------------------------------------------------------------
check die {
    set aspect [expr {$die_width / $die_height}]
    set area   [expr {$die_width * $die_height - ($die_width - $notch_left) * $notch_top}]
    report die [expr {$aspect >= $aspect_low && $aspect <= $aspect_high && $area <= $die_area_max}] \
        [format "%.2f x %.2f um, aspect %.2f:1 (%.1f to %.1f), area %.0f um2 less the notch (at most %.0f)" \
            $die_width $die_height $aspect $aspect_low $aspect_high $area $die_area_max]
}

# No cell, macro or partition may stand in the notch, which belongs to the
# cube-memory controller.
check notch {
    set intruders {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[um [$box xMax]] > $notch_left + 1e-3 && [um [$box yMin]] < $notch_top - 1e-3} {
            lappend intruders [$inst getName]
        }
    }
    report notch [expr {[llength $intruders] == 0}] \
        [format "%.2f x %.2f um at the southeast corner, %d instances in it %s" \
            [expr {$die_width - $notch_left}] $notch_top [llength $intruders] [lrange $intruders 0 4]]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
check partitions {
    set faults {}
    foreach {name place} $places {
        lassign $place side row orient
        lassign [dict get $lanes $name] left bottom right top actual master
        if {$master ne "ifm_lane"} {
            lappend faults "$name is $master"
        }
        if {$actual ne $orient} {
            lappend faults "$name is $actual, not $orient"
        }
        if {($side eq "west") != ($right <= $spine_x)} {
            lappend faults "$name is not on the $side side of the spine"
        }
        if {$left < 0 || $bottom < 0 || $right > $die_width || $top > $die_height} {
            lappend faults "$name leaves the die"
        }
        set lane_area [expr {($right - $left) * ($top - $bottom)}]
        if {$lane_area > $lane_area_max} {
            lappend faults [format "%s has %.0f um2" $name $lane_area]
        }
    }
    if {[lane u_lane2 3] > [lane u_lane0 1] || [lane u_lane3 3] > [lane u_lane1 1]} {
        lappend faults "the south pair is not below the north pair"
    }
    foreach {west east} {u_lane0 u_lane1 u_lane2 u_lane3} {
        set gap [expr {abs(([lane $west 2] + [lane $east 0]) / 2.0 - $spine_x)}]
        if {$gap > $mirror_tolerance || abs([lane $west 1] - [lane $east 1]) > $mirror_tolerance} {
            lappend faults "$west and $east are not mirrored about the spine"
        }
    }
    report partitions [expr {[llength $faults] == 0}] \
        [format "%.2f x %.2f um each, %.0f um2 (at most %.0f), mirrored pairs about x = %.2f um %s" \
            [expr {[lane u_lane0 2] - [lane u_lane0 0]}] [expr {[lane u_lane0 3] - [lane u_lane0 1]}] \
            [expr {([lane u_lane0 2] - [lane u_lane0 0]) * ([lane u_lane0 3] - [lane u_lane0 1])}] \
            $lane_area_max $spine_x [join $faults {, }]]
}

# The spine between the pairs, the channel between the rows and the one
# between the south pair and the notch.
check channels {
    set channels [list \
        spine  [expr {[lane u_lane1 0] - [lane u_lane0 2]}] \
        spine  [expr {[lane u_lane3 0] - [lane u_lane2 2]}] \
        middle [expr {[lane u_lane0 1] - [lane u_lane2 3]}] \
        middle [expr {[lane u_lane1 1] - [lane u_lane3 3]}] \
        notch  [expr {[lane u_lane3 1] - $notch_top}]]
    set passed 1
    set text {}
    foreach {name width} $channels {
        if {$width < 0 || $width > $channel_max_um} {
            set passed 0
        }
        lappend text [format "%s %.3f" $name $width]
    }
    report channels $passed "[join $text {, }] um (at most $channel_max_um)"
}

if {[llength $results] == 0 || 0 in $results} {
    puts "FAIL  floorplan_top"
    exit 1
}
puts "PASS  floorplan_top"
