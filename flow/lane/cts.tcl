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
# Banks off the clock
# ----------------------------------------------------------------------------
# Left on the clock, the banks get a tree of their own that is late and slow
# against the registers. They are taken off here and hung on leaves of the
# register tree below.
set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set pin [$inst findITerm clk]
        $pin disconnect
        lappend bank_pins $pin
    }
}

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
# Banks onto the register tree
# ----------------------------------------------------------------------------
# Each bank gets a buffer of its own at the foot of its channel, driven by
# the net that feeds the nearest leaf buffer, so that it stands level with
# the leaves. Only leaves that no clock gate feeds are taken, traced back
# through tree buffers to the clock net.
set dbu [$block getDbUnitsPerMicron]
set free_leaves {}
foreach inst [$block getInsts] {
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
    set parent [[$inst findITerm A] getNet]
    set net    $parent
    while {$net ne "NULL" && $net ne $clock} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq $clock} {
        lappend free_leaves [list $inst $parent]
    }
}
puts "clock tree: [llength $free_leaves] leaf buffers without a clock gate"

# The bank clock pin sits at the far end of the 42 um channel, so that wire
# gets twice the width and spacing. The router keeps its vias to the least
# width and draws the wire so too, which leaves the rule to the estimates.
create_ndr -name bank_clock -width {M2:M5 *2} -spacing {M2:M5 *2}

foreach pin $bank_pins {
    set bank  [$pin getInst]
    set foot  [list [expr {[lindex [$pin getAvgXY] 1] / double($dbu)}] \
                    [expr {[[$bank getBBox] yMin] / double($dbu) - 1.5}]]
    set best  ""
    set best_distance 1e12
    foreach entry $free_leaves {
        lassign $entry inst parent
        lassign [$inst getLocation] x y
        set distance [expr {abs($x / double($dbu) - [lindex $foot 0]) + abs($y / double($dbu) - [lindex $foot 1])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $parent
        }
    }
    $pin connect $best
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$bank getName]/clk] \
                    -location $foot -buffer_name bank_clock -net_name bank_clock]
    assign_ndr -ndr bank_clock -net [get_full_name [get_nets -of_objects [get_pins [$bank getName]/clk]]]
    puts "clock tree: [$bank getName] from [$best getName], [format %.1f $best_distance] um"
}
detailed_placement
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

estimate_parasitics -placement
set stage 5_cts
source flow/lane/reports.tcl
source flow/lane/clock_report.tcl

write_db  $level/5_cts.odb
write_def $level/5_cts.def
