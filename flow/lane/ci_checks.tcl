# ============================================================================
# ci_checks.tcl  Constraint, macro and supply checks of the placed lane
# ============================================================================

set db_in 3_place.odb
source flow/lane/read_views.tcl

set failures {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each object query of the SDC is wrapped so that an empty answer without
# -quiet is recorded, since the timer itself only warns.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ${query}_plain
    proc $query {args} [string map [list QUERY $query] {
        set found [QUERY_plain {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc constraints/ifm_lane_flow.sdc
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Register and macro data pins and outputs without a finite setup slack.
# Pins tied to a constant carry no path and are listed apart, as the timer
# does not count them either.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set endpoints [concat [all_registers -data_pins] [all_outputs]]
set unconstrained {}
set constant {}
foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        lappend constant [get_full_name $pin]
    } else {
        lappend unconstrained [get_full_name $pin]
    }
}
set file [open $level/reports/ci_unconstrained.rpt w]
puts $file [join $unconstrained \n]
close $file
set file [open $level/reports/ci_constant.rpt w]
puts $file [join $constant \n]
close $file
if {[llength $unconstrained] > 0} {
    lappend failures "[llength $unconstrained] of [llength $endpoints] endpoints unconstrained, such as [lindex $unconstrained 0]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every bank is fixed inside the core, in R0 or MY, on the manufacturing grid
# and clear of the other banks.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on a supply net of its kind, and both
# nets reach the partition's M5 pins.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            if {$open_supplies <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_supplies > 5} {
    lappend failures "$open_supplies supply pins unconnected in all"
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [llength [$net getSWires]] == 0} {
        lappend failures "supply $name has no grid or no pins"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set file [open $level/reports/ci_checks.rpt w]
puts $file "endpoints      [llength $endpoints]"
puts $file "unconstrained  [llength $unconstrained]"
puts $file "constant       [llength $constant]"
puts $file "unmatched      [llength $unmatched]"
puts $file "failures       [llength $failures]"
foreach failure $failures {
    puts $file "FAIL $failure"
}
close $file
puts [exec cat $level/reports/ci_checks.rpt]

if {[llength $failures] > 0} {
    error "lane checks failed: [llength $failures] findings"
}
