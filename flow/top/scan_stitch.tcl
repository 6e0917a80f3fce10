# ============================================================================
# scan_stitch.tcl  Top chains 16 (clk) and 17 (reg_clk) by placement
# ============================================================================

# Each chain walks the west half of the die upwards and the east half back
# down, in a serpentine over 5.4 um bands, so that it starts and ends near
# its ports at the foot of the spine. Synchronizer stages are plain flops and
# so are in no chain, and no chain ends on one. The RTL ties scan_out[16]
# and scan_out[17] low; each port is taken off its tie and given the last
# flop of its chain. The partitions' chains are joined port to port in the
# RTL.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set band   [expr {round(5.4 * $dbu)}]
set middle [expr {[[$block getDieArea] xMax] / 2}]

set reg_clk_flops [lmap cell [all_registers -cells -clock reg_clk] {[sta::sta_to_db_inst $cell] getName}]

set walks [dict create 16 {} 17 {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row   [expr {$y / $band}]
  set west  [expr {$x < $middle}]
  set along [expr {($row % 2) ? -$x : $x}]
  # West half first and upwards, east half second and downwards
  set key   [list [expr {$west ? 0 : 1}] [expr {$west ? $row : -$row}] [expr {$west ? $along : -$along}]]
  set chain [expr {[$inst getName] in $reg_clk_flops ? 17 : 16}]
  dict lappend walks $chain [list {*}$key $inst]
}

foreach chain {16 17} {
  set flops [dict get $walks $chain]
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  set port_in  [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]

  # An unread scan input may have no net
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $net
  }

  foreach member $flops {
    set flop [lindex $member 3]
    set si   [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $net
    }
  }

  # Scan output: off the tie, onto the last flop. Synthesis put a buffer
  # between the tie and the port, which is left with no load.
  set tie_net [$port_out getNet]
  $port_out disconnect
  $port_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $chain: [llength $flops] flops, last [[lindex $flops end 3] getName]"
}

# Ties that lost their last load
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}
