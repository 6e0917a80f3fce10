# ============================================================================
# scan_enable_hold.tcl  Keep repairs off the scan enable tree
# ============================================================================
# scan_en only switches between shift and capture, with ten cycles to settle,
# so its tree needs electrical repair and nothing more. Setup repair and the
# repair inside timing-driven placement would otherwise rebuild it.

proc scan_enable_nets {} {
    set block [ord::get_db_block]
    set nets  [list [$block findNet scan_en]]
    set tree  {}
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend tree $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $tree
}

proc hold_scan_enable {state} {
    foreach net [scan_enable_nets] {
        $net setDoNotTouch $state
    }
}
