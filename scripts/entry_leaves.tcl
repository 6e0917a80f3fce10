# ============================================================================
# entry_leaves.tcl  Routed lateness of the partition's tile entry leaves
# ============================================================================

set db_in   6_final.odb
set corners {ss ff}
source flow/lane/read_views.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/clock_gates.tcl

# Extracted wires and the mode constraints, as at sign-off
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/ifm_lane.sdc
set_propagated_clock [all_clocks]

set flop_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
        lappend flop_pins $pin
    }
}
set slow_mean [mean_arrival $flop_pins]
set fast_mean [mean_arrival $flop_pins arrival_min_rise]
puts [format "entry leaves: registers at %.1f ps (slow) and %.1f ps (fast) on the mean" $slow_mean $fast_mean]

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm Y] getNet]
    if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$leaf getITerms] {
        if {[string match u_tile_write.entry_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
            lappend sinks [get_pins [[$iterm getInst] getName]/CLK]
        }
    }
    if {[llength $sinks] == 0} continue
    puts [format "entry leaves: %-22s %3d entry registers %6.1f ps (slow) %6.1f ps (fast) from the mean" [$inst getName] \
              [llength $sinks] [expr {[mean_arrival $sinks] - $slow_mean}] \
              [expr {[mean_arrival $sinks arrival_min_rise] - $fast_mean}]]
}
