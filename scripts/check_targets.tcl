# ============================================================================
# check_targets.tcl  Placed lane against floorplan and scan targets
# ============================================================================

set level    $::env(LEVEL_DIR)
set design   [expr {[info exists ::env(CHECK_DESIGN)]   ? $::env(CHECK_DESIGN)   : "$level/3_place.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/lane"}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set utilization_target    0.54
set utilization_tolerance 0.02
set halo_um               1.0
set top_layer             M5
set scan_chains           4
set clock_offset_um       0.5

set results {}

proc report {name passed text} {
    lappend ::results $passed
    puts [format "%-4s  %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

# A check that stops on a Tcl error fails with that error as its text.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report $name 0 "could not be judged: [lindex [split $message \n] 0]"
    }
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc overlaps {box left bottom right top} {
    expr {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]}
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_thread_count $::env(THREADS)
if {[catch {
    foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    if {[file extension $design] eq ".def"} {
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
            read_lef $lef
        }
        read_def $design
    } else {
        read_db $design
    }
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
} message]} {
    report design 0 "$design could not be read: [lindex [split $message \n] 0]"
    exit 1
}

set banks {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    } else {
        lappend cells $inst
    }
}
set banks [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $banks]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The width is set in the floorplan script and the height follows from the
# cell area as a whole number of rows with four rows (1.08 um) above and below.
check outline {
    set floorplan [read_text $settings/floorplan.tcl]
    if {![regexp -line {^\s*set\s+die_width\s+([0-9.]+)} $floorplan -> width]} {
        error "no die_width in $settings/floorplan.tcl"
    }
    set core        [$block getCoreArea]
    set core_bottom [um [$core yMin]]
    set core_top    [um [$core yMax]]
    set rows        [expr {($core_top - $core_bottom) / 0.27}]
    set actual [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    set passed [expr {[lindex $actual 0] == 0 && [lindex $actual 1] == 0 &&
                      abs([lindex $actual 2] - $width) < 0.001 &&
                      abs($rows - round($rows)) < 0.001 &&
                      abs($core_bottom - 1.08) < 0.001 && abs([lindex $actual 3] - $core_top - 1.08) < 0.001}]
    report outline $passed [format "die %.3f x %.3f um, floorplan sets the width %.3f um, %.2f rows from %.3f to %.3f um" \
        [lindex $actual 2] [lindex $actual 3] $width $rows $core_bottom $core_top]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The target holds for the netlist that enters the floorplan, so scan flops
# are counted at the area of the plain flop that they replaced. The figure
# with scan flops is printed beside it. The core is taken as the extent of
# the rows and banks, because a DEF does not carry the core area.
check utilization {
    set core_boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend core_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bank $banks {
        set box [$bank getBBox]
        lappend core_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $core_boxes] == 0} {
        error "no rows"
    }
    set core_left   [tcl::mathfunc::min {*}[lmap box $core_boxes {lindex $box 0}]]
    set core_bottom [tcl::mathfunc::min {*}[lmap box $core_boxes {lindex $box 1}]]
    set core_right  [tcl::mathfunc::max {*}[lmap box $core_boxes {lindex $box 2}]]
    set core_top    [tcl::mathfunc::max {*}[lmap box $core_boxes {lindex $box 3}]]
    set core_area   [expr {[um [expr {$core_right - $core_left}]] * [um [expr {$core_top - $core_bottom}]]}]

    set database [ord::get_db]
    set start_area 0.0
    set placed_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set placed_area [expr {$placed_area + $area}]
        if {[regexp {^SDFHx([0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
            set plain [$database findMaster DFFHQNx${drive}_ASAP7_75t_$vt]
            if {$plain eq "NULL"} {
                error "no plain flop for [$master getName]"
            }
            set area [expr {[um [$plain getWidth]] * [um [$plain getHeight]]}]
        }
        set start_area [expr {$start_area + $area}]
    }
    set bank_area 0.0
    foreach bank $banks {
        set box [$bank getBBox]
        set bank_area [expr {$bank_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set start  [expr {($start_area + $bank_area) / $core_area}]
    set placed [expr {($placed_area + $bank_area) / $core_area}]
    report utilization [expr {abs($start - $utilization_target) <= $utilization_tolerance}] \
        [format "%.1f%% at the start (%.1f%% with scan flops), target %.0f%% +- %.0f" \
            [expr {100 * $start}] [expr {100 * $placed}] [expr {100 * $utilization_target}] \
            [expr {100 * $utilization_tolerance}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
check keep-outs {
    if {[llength $banks] != 8} {
        error "[llength $banks] banks found, 8 expected"
    }
    set halo [expr {round($halo_um * $dbu)}]
    set zones {}
    foreach bank $banks {
        set box [$bank getBBox]
        lappend zones [list "halo of [$bank getName]" \
            [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        lappend zones [list "channel east of [$west getName]" \
            [$west_box xMax] [expr {min([$west_box yMin], [$east_box yMin])}] \
            [$east_box xMin] [expr {max([$west_box yMax], [$east_box yMax])}]]
    }
    set intruders {}
    foreach inst $cells {
        set box [$inst getBBox]
        foreach zone $zones {
            if {[overlaps $box {*}[lrange $zone 1 4]]} {
                lappend intruders "[$inst getName] in [lindex $zone 0]"
                break
            }
        }
    }
    set text [format "%d cells within %.2f um of a bank or in a channel" [llength $intruders] $halo_um]
    if {[llength $intruders] > 0} {
        append text ", such as [lindex $intruders 0]"
    }
    report keep-outs [expr {[llength $intruders] == 0}] $text
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# Lane in R0: tile lanes and configuration on the west half of the south
# edge, the clock at the middle of the south edge, the stream, chain, reset
# and scan on the west edge.
check pins {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set misplaced {}
    set count 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [$port getBPins]
        if {[llength $pins] == 0} {
            lappend misplaced "$name has no pin"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set south [expr {[$box yMin] == [$die yMin] && [$box xMax] <= $middle}]
        set west  [expr {[$box xMin] == [$die xMin]}]
        switch -glob -- $name {
            tin_*   -
            tout_*  -
            cfg_*   { set placed $south }
            clk     {
                set placed [expr {[$box yMin] == [$die yMin] &&
                                  abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) <= $clock_offset_um * $dbu}]
            }
            rf_*    -
            chain_* -
            rst_n   -
            scan_*  { set placed $west }
            default {
                lappend misplaced "$name has no side"
                continue
            }
        }
        incr count
        if {!$placed} {
            lappend misplaced [format "%s at (%.2f, %.2f)" $name [um [$box xMin]] [um [$box yMin]]]
        }
    }
    set text "$count signal pins, [llength $misplaced] off their side"
    if {[llength $misplaced] > 0} {
        append text ", such as [lindex $misplaced 0]"
    }
    report pins [expr {[llength $misplaced] == 0 && $count > 0}] $text
}

# ----------------------------------------------------------------------------
# Bank orientation
# ----------------------------------------------------------------------------
# From west to east each pair is MY then R0, so that its pin edges face
# across the channel.
check banks {
    if {[llength $banks] != 8} {
        error "[llength $banks] banks found, 8 expected"
    }
    set wrong {}
    set index 0
    foreach bank $banks {
        set expected [expr {$index % 2 ? "R0" : "MY"}]
        if {[$bank getOrient] ne $expected} {
            lappend wrong "[$bank getName] is [$bank getOrient], not $expected"
        }
        incr index
    }
    set text "[expr {[llength $banks] / 2}] pairs, [llength $wrong] banks wrongly turned"
    if {[llength $wrong] > 0} {
        append text ", such as [lindex $wrong 0]"
    }
    report banks [expr {[llength $wrong] == 0}] $text
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain may pass buffers and inverters that repair has put on a flop's
# output, so loads are followed through them.
proc buffer_like {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc reached_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend loads $port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[buffer_like $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc flop_output {flop} {
    foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

check chains {
    # Sequential cells
    set scan_flops {}
    set plain_flops {}
    foreach cell [all_registers -cells] {
        set inst   [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
            continue
        }
        if {[string match SDF* $master]} {
            lappend scan_flops $inst
        } elseif {![string match {*g_stage*.u_flop} [$inst getName]]} {
            lappend plain_flops $inst
        }
    }

    # Scan enable net and its buffers
    set enable_nets {}
    set port [$block findBTerm scan_en]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set nets [list [$port getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            dict set enable_nets $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [buffer_like $inst]} {
                    lappend nets [flop_output $inst]
                }
            }
        }
    }

    # Walk every chain from its input port
    set faults {}
    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend faults "scan_in\[$chain\] drives nothing"
            lappend lengths 0
            continue
        }
        set net    [$port getNet]
        set length 0
        while 1 {
            set inputs {}
            set outputs {}
            foreach load [reached_loads $net] {
                if {[string match *dbBTerm* $load]} {
                    if {[string match scan_out* [$load getName]]} {
                        lappend outputs [$load getName]
                    }
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    lappend inputs $load
                }
            }
            if {[llength $inputs] == 0} {
                if {$outputs ne [list "scan_out\[$chain\]"]} {
                    lappend faults "chain $chain ends at {$outputs} after $length flops"
                }
                break
            }
            if {[llength $inputs] > 1 || [llength $outputs] > 0} {
                lappend faults "chain $chain forks after $length flops"
                break
            }
            set flop [[lindex $inputs 0] getInst]
            if {[dict exists $on_chain $flop]} {
                lappend faults "[$flop getName] is reached twice"
                break
            }
            dict set on_chain $flop $chain
            set enable [[$flop findITerm SE] getNet]
            if {$enable eq "NULL" || ![dict exists $enable_nets $enable]} {
                lappend faults "[$flop getName] has SE off scan_en"
            }
            incr length
            set net [flop_output $flop]
            if {$net eq "NULL"} {
                lappend faults "[$flop getName] has no output net"
                break
            }
        }
        lappend lengths $length
    }

    foreach flop $scan_flops {
        if {![dict exists $on_chain $flop]} {
            lappend faults "[$flop getName] is on no chain"
        }
    }
    foreach flop $plain_flops {
        lappend faults "[$flop getName] is a plain flop outside a synchronizer"
    }
    if {[llength $scan_flops] == 0} {
        lappend faults "no scan flops"
    }

    set text "[llength $scan_flops] scan flops on chains of [join $lengths {, }], [llength $faults] faults"
    if {[llength $faults] > 0} {
        append text ", such as [lindex $faults 0]"
    }
    report chains [expr {[llength $faults] == 0}] $text
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Every set_routing_layers of the stage scripts, the range stored in the
# design, the pins and the supply straps stay at or below the top layer.
check layers {
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    set over {}
    set ranges 0
    foreach script [lsort [glob $settings/*.tcl]] {
        foreach line [split [read_text $script] \n] {
            if {![regexp {^\s*set_routing_layers\s} $line]} {
                continue
            }
            foreach {-> kind range} [regexp -all -inline {(-signal|-clock)\s+(\S+)} $line] {
                incr ranges
                set highest [lindex [split $range -] end]
                set layer [$tech findLayer $highest]
                if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
                    lappend over "[file tail $script] $kind $range"
                }
            }
        }
    }
    if {$ranges == 0} {
        error "no set_routing_layers in $settings"
    }

    # A DEF holds no routing range, an .odb from the flow always does
    set stored [$block getMaxRoutingLayer]
    if {$stored > 0} {
        set stored_text "design up to [[$tech findRoutingLayer $stored] getName]"
    } elseif {[file extension $design] eq ".def"} {
        set stored_text "no range in a DEF"
    } else {
        error "$design holds no routing range"
    }
    if {$stored > $top_level} {
        lappend over "design range up to level $stored"
    }
    foreach port [$block getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend over "pin [$port getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    lappend over "[$net getName] strap on [$layer getName]"
                    break
                }
            }
        }
    }
    set text "$ranges ranges in the stage scripts, $stored_text"
    append text ", [llength $over] above $top_layer"
    if {[llength $over] > 0} {
        append text ", such as [lindex $over 0]"
    }
    report layers [expr {[llength $over] == 0}] $text
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failed [llength [lsearch -all $results 0]]
puts [format "%d checks, %d failed" [llength $results] $failed]
if {$failed > 0 || [llength $results] != 7} {
    exit 1
}
