# ============================================================================
# top_eco.tcl  Functional ECO on the routed top
# ============================================================================

set db_in   $::env(ECO_START)
set corners {ss ff}
source flow/top/read_views.tcl

set block    [ord::get_db_block]
set database [ord::get_db]
set dbu      [$block getDbUnitsPerMicron]

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

# The list comes from comparing the routed netlist with the new synthesized
# one. Lines: gate, register, pin, reconnect, remove, sink, clock.
set edits {}
set handle [open $::env(ECO_EDITS)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} continue
  lappend edits [split $line "\t"]
}
close $handle

# Places of the start cells, fill aside, to show that none moves
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [concat [$inst getLocation] [[$inst getMaster] getName]]
}

proc moved_start_cells {step} {
  set block [ord::get_db_block]
  set moved 0
  set gone 0
  set resized 0
  dict for {name place} $::start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr gone
      continue
    }
    if {[$inst getLocation] ne [lrange $place 0 1]} {
      incr moved
      if {$moved <= 5} { puts "eco: $step moved $name from [lrange $place 0 1] to [$inst getLocation]" }
    }
    if {[[$inst getMaster] getName] ne [lindex $place 2]} {
      incr resized
    }
  }
  puts "eco: after $step, $moved start cells moved, $resized resized, $gone gone"
  return $moved
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells and their nets
# ----------------------------------------------------------------------------

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet eco$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco$name]
  }
  return $net
}

proc source_net {text} {
  set block [ord::get_db_block]
  lassign [split $text " "] kind name
  switch $kind {
    new  { return [eco_net $name] }
    net  {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco: no net $name in the start database" }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      return [$bterm getNet]
    }
    default { error "eco: source $text not handled" }
  }
}

set new_insts   {}
set created     [dict create]
set new_flops   {}
set sinks       [dict create]
set flop_clock  [dict create]
set touched     [dict create]
set replaced    {}
set removed     {}

foreach edit $edits {
  lassign $edit kind name detail source
  switch $kind {
    gate {
      set master [$database findMaster $detail]
      if {$master eq "NULL"} { error "eco: no master $detail" }
      set inst [odb::dbInst_create $block $master eco$name]
      lappend new_insts $inst
      dict set created $name $inst
    }
    register {
      # New flops are scan flops of the same drive and Vt
      if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $detail -> drive vt]} {
        error "eco: register $name of $detail has no scan twin"
      }
      # Brackets in a register's name are part of the name, escaped as the
      # flow's own registers are, or parasitics would not find its pins
      set inst [odb::dbInst_create $block [$database findMaster SDFHx${drive}_ASAP7_75t_$vt] \
                  [string map {[ \\[ ] \\]} $name]]
      lappend new_insts $inst
      lappend new_flops $inst
      dict set created $name $inst
    }
    pin {
      set inst [dict get $created $name]
      if {$detail eq "CLK" && [string match "port *" $source]} continue
      set net [source_net $source]
      [$inst findITerm $detail] connect $net
      dict set touched [$net getName] $net
    }
    reconnect {
      set inst [$block findInst $name]
      set iterm [$inst findITerm $detail]
      lappend replaced [$iterm getNet]
      $iterm disconnect
      set net [source_net $source]
      $iterm connect $net
      dict set touched [$net getName] $net
    }
    remove {
      lappend removed $name
    }
    sink {
      dict lappend sinks $detail [$block findInst $name]
    }
    clock {
      dict set flop_clock [string map {[ \\[ ] \\]} $name] $detail
    }
  }
}

# Replaced logic goes with the nets that only it used
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name to remove" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend replaced $net
    }
  }
  odb::dbInst_destroy $inst
}
set dropped 0
foreach net [lsort -unique $replaced] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  } else {
    dict set touched [$net getName] $net
  }
}
puts "eco: [llength $new_insts] cells added ([llength $new_flops] flops), [llength $removed] removed, $dropped nets dropped"

# ----------------------------------------------------------------------------
# Places beside the loads
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells on its nets, nets of
# the clock and of the scan enable aside. Later rounds let cells that see
# only new cells follow.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        if {[dict exists $new_names [$neighbour getName]] && $round == 0} continue
        lassign [center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} { error "eco: [$inst getName] has no placed neighbour" }
}

# Fillers near the new cells (2 um on each side, three rows up and down)
# give way while the new cells are legalized. Those that the new cells leave
# free are put back under their own names after routing, so the rest of the
# fill does not change.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x    [expr {2 * $dbu}]
set reach_y    [expr {3 * $row_height}]
set windows    [dict create]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  dict lappend windows [expr {$y / $row_height}] [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] \
                                              [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  set row  [expr {$y / $row_height}]
  set near 0
  for {set other [expr {$row - 4}]} {$other <= $row + 4 && !$near} {incr other} {
    if {![dict exists $windows $other]} continue
    foreach window [dict get $windows $other] {
      lassign $window x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set near 1
        break
      }
    }
  }
  if {!$near} continue
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $fillers] fillers near the new cells taken out"

# Start cells are locked while the new ones are legalized
proc lock_start {state} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::new_names [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$state && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
  if {!$state} {
    foreach inst $::locked {
      $inst setPlacementStatus PLACED
    }
    set ::locked {}
  }
}
# They stay locked to the end, because repair shifts neighbours of the
# cells that it inserts, held ones too.
set locked {}
lock_start 1
detailed_placement
moved_start_cells "legalization"

proc put_back_fillers {} {
  set block [ord::get_db_block]
  set taken [dict create]
  foreach name [dict keys $::new_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set gone 0
  foreach filler $::fillers {
    lassign $filler name master x y orient
    set master [[ord::get_db] findMaster $master]
    set width [$master getWidth]
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span x0 x1
        if {$x + $width > $x0 && $x < $x1} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    } else {
      incr gone
    }
  }
  set ::fillers {}
  return $gone
}

# ----------------------------------------------------------------------------
# Clock, scan enable and chain of the new flops
# ----------------------------------------------------------------------------

# Each new flop takes the clock net of the nearest flop on the same clock,
# which is a leaf of the register tree, and that flop's scan enable net. A
# leaf takes new flops up to a sixth of its own sinks, because each added
# load delays the leaf's old flops and takes hold margin from paths into
# them. Further flops go to the next nearest leaf.
set added_sinks [dict create]
set entry_flop ""
set entry_distance ""
foreach flop $new_flops {
  set here [center $flop]
  set ranked {}
  foreach sink [dict get $sinks [dict get $flop_clock [$flop getName]]] {
    lappend ranked [list [manhattan $here [center $sink]] $sink]
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    lassign $candidate distance sink
    set leaf [[$sink findITerm CLK] getNet]
    set room [expr {max(2, [llength [$leaf getITerms]] / 6)}]
    if {[dict exists $added_sinks [$leaf getName]] && [dict get $added_sinks [$leaf getName]] >= $room} continue
    set chosen $sink
    break
  }
  if {$chosen eq ""} { error "eco: no clock leaf with room for [$flop getName]" }
  set leaf [[$chosen findITerm CLK] getNet]
  dict incr added_sinks [$leaf getName]
  foreach pin {CLK SE} {
    set net [[$chosen findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  set nearest [lindex [lsort -integer -index 0 $ranked] 0]
  if {$entry_distance eq "" || [lindex $nearest 0] < $entry_distance} {
    lassign $nearest entry_distance entry_flop
  }
}
dict for {leaf count} $added_sinks {
  puts "eco: clock leaf $leaf takes $count new flops"
}

# The new flops join the chain of the nearest old flop, just ahead of it,
# ordered by nearest neighbour from the chain's previous flop.
set entry_net [[$entry_flop findITerm SI] getNet]
set previous  [$entry_net getFirstOutput]
set here      [expr {$previous ne "NULL" ? [center [$previous getInst]] : [center $entry_flop]}]
set walk      {}
set left      $new_flops
while {[llength $left]} {
  set best ""
  foreach flop $left {
    set distance [manhattan $here [center $flop]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $flop]
    }
  }
  set flop [lindex $best 1]
  lappend walk $flop
  set left [lsearch -all -inline -not -exact $left $flop]
  set here [center $flop]
}
set net $entry_net
foreach flop $walk {
  [$flop findITerm SI] connect $net
  dict set touched [$net getName] $net
  set net [[$flop findITerm QN] getNet]
}
[$entry_flop findITerm SI] disconnect
[$entry_flop findITerm SI] connect $net
dict set touched [$net getName] $net
puts "eco: [llength $walk] flops enter the chain ahead of [$entry_flop getName]"

global_connect

# ----------------------------------------------------------------------------
# Repair of the new and changed paths only
# ----------------------------------------------------------------------------

# Every start cell and every net that the edit left alone is held, so repair
# can only size and buffer the new logic and the nets it joined.
set held_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  $inst setDoNotTouch 1
  incr held_cells
}
# The old flops of a leaf that took new flops are clocked a little later,
# so the nets into their data and scan pins stay open to hold repair.
set opened [dict create]
dict for {leaf count} $added_sinks {
  foreach iterm [[$block findNet $leaf] getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $new_names [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach pin {D SI} {
      set input [$inst findITerm $pin]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      set net [$input getNet]
      dict set opened [$net getName] [lsort [lmap term [$net getITerms] {$term getName}]]
    }
  }
}
set held_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name] || [dict exists $opened $name] || [$net isSpecial]} continue
  $net setDoNotTouch 1
  incr held_nets
}
puts "eco: $held_cells cells and $held_nets nets held, [dict size $opened] nets open to hold repair"

# Wires of every net whose pins changed are routed again
set rerouted 0
dict for {name net} $touched {
  if {[catch {$net getName}]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets taken off"

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/ifm_top_flow.sdc
set_propagated_clock [all_clocks]
puts [format "eco: placed, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -fields {fanout cap slew} -digits 1

repair_design
moved_start_cells "repair_design"
repair_timing -setup -repair_tns 100
moved_start_cells "setup repair"
repair_timing -hold -hold_margin 9 -max_buffer_percent 10 -hold_missed_only
moved_start_cells "hold repair"

# Open nets that repair split are routed again
dict for {name pins} $opened {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[lsort [lmap term [$net getITerms] {$term getName}]] ne $pins} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched $name $net
    puts "eco: hold repair split $name"
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || ![$inst isDoNotTouch]} {
    dict set new_names [$inst getName] 1
  }
}
detailed_placement
moved_start_cells "second legalization"
check_placement -verbose

file mkdir $level/reports
global_route -end_incremental -congestion_report_file $level/reports/6_eco_congestion.rpt

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $level/reports/6_eco_drc.rpt \
  -verbose              1

# ----------------------------------------------------------------------------
# Second round on extracted wires
# ----------------------------------------------------------------------------

# Hold in the first round rests on placement estimates. The routed wires are
# extracted, and the ends that the change touched and that still miss the
# margin are repaired and routed again.
proc pin_sets {} {
  set sets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    dict set sets [$net getName] [lsort [lmap term [$net getITerms] {$term getName}]]
  }
  return $sets
}

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc constraints/ifm_top_flow.sdc
set_propagated_clock [all_clocks]
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

set before [pin_sets]
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 9 -max_buffer_percent 10 -hold_missed_only
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || (![$inst isDoNotTouch] && [$inst getPlacementStatus] ne "LOCKED")} {
    dict set new_names [$inst getName] 1
  }
}
detailed_placement
moved_start_cells "second round"
set changed 0
dict for {name pins} [pin_sets] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: second round changed $changed nets"
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $level/reports/6_eco_drc.rpt \
  -verbose              1

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

puts "eco: [put_back_fillers] fillers gave way to new cells"
lock_start 0
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Cells that the ECO added and removed, for the run record and its picture
set listing [open $level/reports/eco_cells.tsv w]
foreach name [lsort [dict keys $new_names]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  puts $listing [join [list added $name [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}
foreach name $removed {
  lassign [dict get $start_places $name] x y master
  set cell [$database findMaster $master]
  puts $listing [join [list removed $name $master $x $y [expr {$x + [$cell getWidth]}] [expr {$y + [$cell getHeight]}]] "\t"]
}
close $listing

write_db      $level/6_final.odb
write_def     $level/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL* ECO_FILLER*} $level/6_final.v

# ----------------------------------------------------------------------------
# Figures on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc constraints/ifm_top_flow.sdc
set_propagated_clock [all_clocks]
set stage 6_final
source flow/top/reports.tcl
source flow/top/tap_report.tcl
source flow/top/drc_count.tcl
