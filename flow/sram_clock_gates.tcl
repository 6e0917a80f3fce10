# ============================================================================
# sram_clock_gates.tcl  SRAM clock gates off and onto the tree
# ============================================================================

# Each SRAM clock pin is driven by its own gate. Left in place, the gate is
# a sink of the register tree and the SRAM pin trails the flops by the gate's
# delay. The gates are therefore taken off the clock before the tree is
# built, sized for the SRAM pin, and hung afterwards on the tree net that
# brings the SRAM pin nearest its arrival target.

set sram_gate_cell ICGx8DC_ASAP7_75t_L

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

# The gate goes to the net, from the leaf upward, that brings the SRAM pin
# nearest the target at the slow corner.
proc sram_gate_onto_tree {gate sram nets target_ps} {
    set pin      [$gate findITerm CLK]
    set sram_pin [get_pins [$sram getName]/clk]
    set best     ""
    set best_arrival 0.0
    foreach net $nets {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
        estimate_parasitics -placement
        set arrival [get_property $sram_pin arrival_max_rise]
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
    puts [format "sram clock gate: %s on %s, SRAM pin at %.1f ps (target %.1f ps)" \
              [$gate getName] [$best getName] $best_arrival $target_ps]
    return $best_arrival
}
