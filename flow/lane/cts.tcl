# ============================================================================
# cts.tcl  Lane clock tree and timing repair with propagated clocks
# ============================================================================

set db_in   4_dplace.odb
set corners {ss ff}
source flow/lane/read_views.tcl
read_sdc constraints/ifm_lane_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M5 -clock M2-M5

# Clock wires are routed on M5, whose resistance is well below the
# platform's clock estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock [$block findNet clk]

# Banks stand level with the latest flop at the slow corner. With 25 ps
# after it, as in release 2.0, the latest bank set the skew over both levels
# (101.9 ps against its limit of 100 ps in the first run with flop gates).
set bank_lag_ps 0

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches must face a buffer or an inverter. A port whose
# net reaches any other cell gets a buffer next to its pin, kept out of
# later repairs. An output's buffer drives the port alone, so that loads
# inside the partition, such as a scan chain's last flop's own logic, do not
# wait behind it.
set port_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || $net eq $clock || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set cells [lmap pin [$net getITerms] {[[$pin getInst] getMaster] getName}]
    if {[llength $cells] == 0 || [llength [lsearch -all -inline -not -regexp $cells {^(BUF|INV)}]] == 0} {
        continue
    }
    if {[llength $cells] == 1 && [string match TIE* [lindex $cells 0]]} {
        continue
    }
    lassign [$port getFirstPinLocation] found x y
    set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    if {[$port getIoType] eq "OUTPUT"} {
        set loads [list -load_pins [get_ports [$port getName]]]
    } else {
        set loads [list -net [$net getName]]
    }
    lappend port_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R {*}$loads -location $location \
                              -buffer_name port_buffer -net_name port_net]
}
puts "port buffers: [llength $port_buffers] inserted"
set_dont_touch $port_buffers
detailed_placement

# ----------------------------------------------------------------------------
# Bank gates off the clock
# ----------------------------------------------------------------------------
# Left on the clock, the bank gates become sinks of the register tree and
# their banks trail the flops by a gate delay. Each gate is moved to the foot
# of its bank's channel, where the bank clock wire starts, and is hung on the
# register tree below.
source flow/clock_gates.tcl
source flow/spares.tcl
set dbu        [$block getDbUnitsPerMicron]
set bank_gates [sram_clock_gates]
sram_gates_off_tree $bank_gates

foreach entry $bank_gates {
    lassign $entry gate bank
    set x [lindex [[$bank findITerm clk] getAvgXY] 1]
    set y [expr {[[$bank getBBox] yMin] - round(1.5 * $dbu)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf             BUFx24_ASAP7_75t_L \
    -buf_list             {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_size 40 \
    -max_slew             50 \
    -max_skew             30

# ----------------------------------------------------------------------------
# Free leaves level with the mean
# ----------------------------------------------------------------------------
# The tree builder balances the gated branches against the free ones on
# estimated wires. Each free leaf more than 15 ps late is moved up the tree
# toward the mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
        lappend flop_pins $pin
    }
}
set mean [mean_arrival $flop_pins]
puts [format "clock tree: registers at %.1f ps on the mean" $mean]

foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm Y] getNet]
    if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
        continue
    }
    set loads [lmap load [$leaf getITerms] {[[$load getInst] getMaster] getName}]
    if {[llength [lsearch -all -glob $loads SDFH*]] == 0} {
        continue
    }
    set nets   [tree_nets_above [[$inst findITerm A] getNet] $clock]
    set sinks  [gate_sinks $inst]
    if {[lindex $nets end] ne $clock || [mean_arrival $sinks] <= $mean + 15.0} {
        continue
    }
    gate_onto_tree $inst $nets $mean
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Bank gates onto the register tree
# ----------------------------------------------------------------------------
# Each gate is driven from the tree net above the leaf buffer nearest its
# foot that brings its bank level with the latest flop. Only leaves that no
# clock gate feeds are taken, traced back through tree buffers to the clock
# net. The gates hang twice: before the tile entry leaves move, since they
# load the entry branch's upper nets, and after, since those moves load the
# nets above the banks.
proc hang_bank_gates {bank_gates clock bank_lag_ps} {
    set free_leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set leaf [[$inst findITerm Y] getNet]
        if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
            continue
        }
        set drives_flops 0
        foreach load [$leaf getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                set drives_flops 1
                break
            }
        }
        if {!$drives_flops} {
            continue
        }
        set nets [tree_nets_above [[$inst findITerm A] getNet] $clock]
        if {[lindex $nets end] eq $clock} {
            lappend free_leaves [list $inst $nets]
        }
    }
    puts "clock tree: [llength $free_leaves] leaf buffers without a clock gate"

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set flop_latest 0.0
    foreach pin [all_registers -clock_pins] {
        if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
            set flop_latest [expr {max($flop_latest, [get_property $pin arrival_max_rise])}]
        }
    }
    set bank_target [expr {$flop_latest + $bank_lag_ps}]
    puts [format "clock tree: latest flop at %.1f ps, bank target %.1f ps" $flop_latest $bank_target]

    foreach entry $bank_gates {
        lassign $entry gate bank
        lassign [$gate getLocation] gate_x gate_y
        set best ""
        set best_distance 1e12
        foreach leaf $free_leaves {
            lassign $leaf inst nets
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $nets
            }
        }
        gate_onto_tree $gate $best $bank_target
    }
    detailed_placement
}

hang_bank_gates $bank_gates $clock $bank_lag_ps

# The bank clock pin sits at the far end of the 42 um channel, so that wire
# gets twice the width and spacing. The router keeps its vias to the least
# width and draws the wire so too, which leaves the rule to the estimates.
create_ndr -name bank_clock -width {M2:M5 *2} -spacing {M2:M5 *2}
foreach entry $bank_gates {
    lassign $entry gate bank
    assign_ndr -ndr bank_clock -net [get_full_name [get_nets -of_objects [get_pins [$bank getName]/clk]]]
}

# ----------------------------------------------------------------------------
# Tile entry leaves on routed estimates
# ----------------------------------------------------------------------------
# The tile entry register stands at the south edge on port paths, where it
# must stay within 40 ps of the mean at every corner. Its branch runs far
# from the others, and the bank gates hang on the same upper nets, so it is
# wire-heavy and later on routed wires than the placement estimate says,
# the more so at the fast corner, where wires do not speed up. A global
# route gives each of its leaves' lateness at both corners.
set entry_leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm Y] getNet]
    if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
        continue
    }
    set loads [lmap load [$leaf getITerms] {[$load getInst] getName}]
    if {[llength [lsearch -all -glob $loads u_tile_write.entry_*]] > 0} {
        lappend entry_leaves [list $inst [gate_sinks $inst]]
    }
}

global_route
estimate_parasitics -global_routing
set slow_mean  [mean_arrival $flop_pins]
set fast_mean  [mean_arrival $flop_pins arrival_min_rise]
set fast_ratio [expr {$fast_mean / $slow_mean}]
set routed {}
foreach entry $entry_leaves {
    lassign $entry inst sinks
    lappend routed [list [expr {[mean_arrival $sinks] - $slow_mean}] \
                         [expr {[mean_arrival $sinks arrival_min_rise] - $fast_mean}]]
}
estimate_parasitics -placement
set mean [mean_arrival $flop_pins]
puts [format "clock tree: fast to slow ratio %.3f on global route" $fast_ratio]

# Each leaf goes up the tree by the least step that brings its predicted
# lateness at both corners within 30 ps of the mean, 10 ps inside the
# sign-off's window, or else by the step that comes nearest. Each step is
# priced on placement estimates at the slow corner, and the fast corner
# moves by the ratio. The least step keeps the load that the moved leaves
# add to an upper net small, since every sink below that net slows with it.
set entry_window 30.0
foreach entry $entry_leaves lateness $routed {
    lassign $entry inst sinks
    lassign $lateness slow_late fast_late
    set pin    [$inst findITerm A]
    set start  [$pin getNet]
    set placed [mean_arrival $sinks]
    set best   $start
    set best_worst [expr {max(abs($slow_late), abs($fast_late))}]
    set best_shift 0.0
    if {$best_worst > $entry_window} {
        foreach net [lrange [tree_nets_above $start $clock] 1 end] {
            $pin disconnect
            $pin connect $net
            estimate_parasitics -placement
            set shift [expr {$placed - [mean_arrival $sinks]}]
            set worst [expr {max(abs($slow_late - $shift), abs($fast_late - $fast_ratio * $shift))}]
            if {$worst < $best_worst} {
                set best $net
                set best_worst $worst
                set best_shift $shift
            }
            if {$worst <= $entry_window} {
                break
            }
        }
        $pin disconnect
        $pin connect $best
        estimate_parasitics -placement
    }
    puts [format "clock tree: entry leaf %s %.1f ps (slow) and %.1f ps (fast) from the mean on global route, on %s, shift %.1f ps, predicted %.1f / %.1f ps" \
              [$inst getName] $slow_late $fast_late [$best getName] $best_shift \
              [expr {$slow_late - $best_shift}] [expr {$fast_late - $fast_ratio * $best_shift}]]
}

# Leaves moved onto one net get a buffer of their own below it, so that the
# net takes one load and not several. Seven leaves on one net slowed every
# sink below it by about 50 ps, and the banks, which follow the latest flop,
# with them (run 232). The buffer's delay is taken back from the shift.
set moved [dict create]
foreach entry $entry_leaves {
    lassign $entry inst sinks
    set net [[$inst findITerm A] getNet]
    dict lappend moved [$net getName] $inst
}
set entry_buffers 0
dict for {name leaves} $moved {
    if {[llength $leaves] < 2} {
        continue
    }
    set parent [$block findNet $name]
    set drives_entry_only 1
    foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $leaves [$iterm getInst]] < 0} {
            set drives_entry_only 0
        }
    }
    if {$drives_entry_only} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_entry_$entry_buffers]
    set branch [odb::dbNet_create $block clknet_entry_$entry_buffers]
    $branch setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $branch
    foreach leaf $leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $branch
    }
    puts "clock tree: [llength $leaves] entry leaves on $name now hang on clkbuf_entry_$entry_buffers below it"
    incr entry_buffers
}
detailed_placement
estimate_parasitics -placement
set mean [mean_arrival $flop_pins]
foreach entry $entry_leaves {
    lassign $entry inst sinks
    puts [format "clock tree: entry leaf %s at %.1f ps from the mean on placement" [$inst getName] [expr {[mean_arrival $sinks] - $mean}]]
}
hang_bank_gates $bank_gates $clock $bank_lag_ps

# Leaf moves can leave a tree buffer without a sink. Spare flops are clock
# sinks now and are held from here on.
remove_sinkless_tree_buffers
hold_spare_flops
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints again, against the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# exists only now. The SDC is read on wires that are estimated already,
# since without them the register nearest the mean is picked from ties.
set ::clock_tree_built 1
read_sdc constraints/ifm_lane_flow.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at both. The bank inputs need about 50 ps
# of hold and the lane inputs change 20 ps early, so hold gets a small
# margin beyond the uncertainty.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement -verbose

check_sinkless_tree_buffers
estimate_parasitics -placement
set stage 5_cts
source flow/lane/reports.tcl
source flow/lane/clock_report.tcl

write_db  $level/5_cts.odb
write_def $level/5_cts.def
