# ============================================================================
# clock_gates.tcl  Clock gates off and onto the tree
# ============================================================================

# Each SRAM clock pin is driven by its own gate. Left in place, the gate is
# a sink of the register tree and the SRAM pin trails the flops by the gate's
# delay. The gates are therefore taken off the clock before the tree is
# built, sized for the SRAM pin, and hung afterwards on the tree net that
# brings the SRAM pin nearest its arrival target.

set sram_gate_cell ICGx8DC_ASAP7_75t_L

# Flop gates take the tree's own flavour. The RTL's RVT gate, balanced at
# SS against the LVT tree, stood 39 ps later than the free registers at FF,
# which left about 1,000 hold misses on scan and port paths at the top.
set flop_gate_cell ICGx2_ASAP7_75t_L

proc sram_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set driver [[[$inst findITerm clk] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "SRAM [$inst getName] has no clock gate of its own"
        }
        lappend gates [list [$driver getInst] $inst]
    }
    return $gates
}

proc sram_gates_off_tree {gates} {
    foreach entry $gates {
        set gate [lindex $entry 0]
        [$gate findITerm CLK] disconnect
        replace_cell [get_cells [$gate getName]] $::sram_gate_cell
    }
}

# Tree nets from a leaf's input net up to the clock root, latest first
proc tree_nets_above {net root} {
    set nets {}
    while {$net ne "NULL"} {
        lappend nets $net
        if {$net eq $root} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $nets
}

# Clock pins of the registers and SRAMs below a gate or tree buffer,
# through tree buffers
proc gate_sinks {gate} {
    set sinks  {}
    set output [$gate findITerm GCLK]
    if {$output eq "NULL"} {
        set output [$gate findITerm Y]
    }
    set nets [list [$output getNet]]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL"} {
                lappend nets [$output getNet]
            } else {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins {property arrival_max_rise}} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin $property]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

# Mean arrival of the registers on the free tree, behind no clock gate
proc free_flop_arrival {clock_name} {
    set pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                lappend pins $pin
                break
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    return [mean_arrival $pins]
}

# The gate or leaf buffer goes to the net, from its own upward, that brings
# the mean arrival of its sinks nearest the target at the slow corner.
proc gate_onto_tree {gate nets target_ps} {
    set pin   [$gate findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$gate findITerm A]
    }
    set sinks [gate_sinks $gate]
    set best  ""
    set best_arrival 0.0
    foreach net $nets {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
        estimate_parasitics -placement
        set arrival [mean_arrival $sinks]
        if {$best eq "" || abs($arrival - $target_ps) < abs($best_arrival - $target_ps)} {
            set best $net
            set best_arrival $arrival
        }
        if {$arrival < $target_ps} {
            break
        }
    }
    $pin disconnect
    $pin connect $best
    puts [format "clock gate: %s on %s, %d sinks at %.1f ps (target %.1f ps)" \
              [$gate getName] [$best getName] [llength $sinks] $best_arrival $target_ps]
    return $best_arrival
}

# Tree buffers that drive no sink once leaves have moved up the tree. A
# buffer whose last load was such a buffer goes in the next pass.
proc sinkless_tree_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set input  [$inst findITerm A]
        set output [$inst findITerm Y]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        if {[[$input getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend found $inst
        }
    }
    return $found
}

proc remove_sinkless_tree_buffers {} {
    set removed 0
    while {[llength [set buffers [sinkless_tree_buffers]]] > 0} {
        foreach inst $buffers {
            set net [[$inst findITerm Y] getNet]
            puts "clock tree: [$inst getName] drives no sink and is removed"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    puts "clock tree: $removed tree buffers without a sink removed"
}

# The stage stops on a tree buffer without a sink, which would only burn
# clock power
proc check_sinkless_tree_buffers {} {
    set buffers [sinkless_tree_buffers]
    if {[llength $buffers] > 0} {
        error "clock tree: [llength $buffers] tree buffers drive no sink: [lmap inst $buffers {$inst getName}]"
    }
    puts "clock tree: every tree buffer drives a sink"
}
