# ============================================================================
# cts.tcl  H-tree, top register tree and repair with propagated clocks
# ============================================================================

set db_in   4_dplace.odb
set corners {ss ff}
source flow/top/read_views.tcl

# Clock wires are estimated on M5, near the M6 and M7 of the tree
set_wire_rc -clock -layer M5

source flow/top/htree.tcl

# Flag memories stand level with the top's latest flop at the slow corner,
# as they did as sinks of the register tree in release 2.0
set memory_lag_ps 0

# ----------------------------------------------------------------------------
# Flag memory gates off the clock
# ----------------------------------------------------------------------------

# Each gate stands beside its memory's clock pin, in the spine between the
# two memories, and is hung on the register tree once that is built.
source flow/clock_gates.tcl
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set memory_gates [sram_clock_gates]
sram_gates_off_tree $memory_gates

foreach entry $memory_gates {
  lassign $entry gate memory
  lassign [[$memory findITerm clk] getAvgXY] found pin_x pin_y
  set box [$memory getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - round(3.0 * $dbu)}]
  } else {
    set x [expr {[$box xMax] + round(1.5 * $dbu)}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Flop gates at their registers
# ----------------------------------------------------------------------------

# Placement leaves a flop gate beside its enable logic, while its registers
# may stand by the partition pins that feed them, 150 um away. Each gate is
# moved to the centre of its registers, so that its tree stays short, and
# takes the tree's cell flavour.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  replace_cell [get_cells [$inst getName]] $flop_gate_cell
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Only the top's own nets get a tree. The trees behind the flop gates are
# built first, because the tree builder balances a gate's sink by the time
# behind it only where that tree exists already; in one call with the
# register tree they came out 60 to 190 ps late. The H-tree stays as placed.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "clock tree: [llength $gated_nets] nets behind flop clock gates"

estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets             $gated_nets \
  -buf_list             {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -sink_clustering_size 30 \
  -max_slew             50 \
  -max_skew             25
clock_tree_synthesis \
  -clk_nets             {clock_top_net reg_clk} \
  -root_buf             BUFx16f_ASAP7_75t_L \
  -buf_list             {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -sink_clustering_size 30 \
  -max_slew             50 \
  -max_skew             25
detailed_placement

# Spare flops are clock sinks now and are held from here on
source flow/spares.tcl
hold_spare_flops

# ----------------------------------------------------------------------------
# Constraints again, against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/ifm_top_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches level with the free tree
# ----------------------------------------------------------------------------

# The tree builder leaves each gated branch a gate delay and a subtree later
# than the free registers beside it, which costs hold between the two. Each
# flop gate is moved up the tree until its registers meet the free ones.
set top_root  [$block findNet clock_top_net]
set free_mean [free_flop_arrival clk]
puts [format "clock tree: free registers at %.1f ps" $free_mean]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  gate_onto_tree $inst [tree_nets_above [[$inst findITerm CLK] getNet] $top_root] $free_mean
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Delay chain to the register tree
# ----------------------------------------------------------------------------

# The top's registers must see the clock when the partition flops do, at the
# tap arrival plus the partition's own insertion. Buffers go in ahead of the
# register tree, down the spine from the centre, until the mean arrival at
# the slow corner is within half a buffer of that. They go in behind the
# head buffer, whose input net belongs to the H-tree.
set stage 5_cts
source flow/top/tap_report.tcl
set tap_mean   [dict get $summary ss tap_mean_ps]
set lane_inner [expr {([dict get $summary ss lane_inner_min_ps] + [dict get $summary ss lane_inner_max_ps]) / 2}]
set target     [expr {$tap_mean + $lane_inner}]
set head_pins  [lmap pin [[[ord::get_db_block] findNet clock_top_net] getITerms] {
  if {[$pin isOutputSignal]} continue
  string cat [[$pin getInst] getName]/[[$pin getMTerm] getName]
}]
set chain_x    [expr {$centre_x - 3.0}]
set chain_y    [expr {$centre_y - 3.0}]
set step       15.0
set delay_buffers {}

for {set count 0} {$count < 40} {incr count} {
  set mean [mean_clock_arrival clk ss]
  puts [format "delay chain: %d buffers, mean arrival %.1f ps, target %.1f ps" $count $mean $target]
  if {$mean >= $target - $step / 2} break
  set chain_y [expr {$chain_y - 2.7}]
  set buffer  [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $head_pins] \
                 -location [list $chain_x $chain_y] -buffer_name clock_top_delay -net_name clock_top_delay]
  lappend delay_buffers [get_full_name $buffer]
  set head_pins [list [get_full_name $buffer]/A]
  estimate_parasitics -placement
  set step [expr {max(5.0, [mean_clock_arrival clk ss] - $mean)}]
}
if {[llength $delay_buffers]} {
  set_dont_touch [get_cells $delay_buffers]
}
detailed_placement

# ----------------------------------------------------------------------------
# Flag memory gates onto the register tree
# ----------------------------------------------------------------------------

# Each gate is driven from the tree net above the leaf buffer nearest it,
# or higher up, so that its memory stands level with the top's latest flop.
set leaves   {}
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
  set nets [tree_nets_above [[$inst findITerm A] getNet] $top_root]
  if {[lindex $nets end] eq $top_root} {
    lappend leaves [list $inst $nets]
  }
}

set flop_latest 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match SDFH* [get_property [$pin instance] ref_name]]} {
    set flop_latest [expr {max($flop_latest, [get_property $pin arrival_max_rise])}]
  }
}
set memory_target [expr {$flop_latest + $memory_lag_ps}]
puts [format "clock tree: latest top flop at %.1f ps, memory target %.1f ps" $flop_latest $memory_target]

foreach entry $memory_gates {
  lassign $entry gate memory
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf inst nets
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $nets
    }
  }
  gate_onto_tree $gate $best $memory_target
}
detailed_placement

# The port budgets count from the new mean arrival
read_sdc constraints/ifm_top_flow.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup at the slow corner, hold at both. The partition outputs change up to
# 20 ps early, which the receiving top registers absorb.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/top/reports.tcl
source flow/top/tap_report.tcl

write_db  $level/5_cts.odb
write_def $level/5_cts.def
