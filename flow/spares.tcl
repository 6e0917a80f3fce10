# ============================================================================
# spares.tcl  Spare cell clusters for metal-only changes
# ============================================================================

# Cluster mixes, as master stem and count. The flops are scan flops that
# join the chains and the clock tree like any other register.
array set spare_mix {
  heavy {INVx1 7 INVx2 2 BUFx2 2 NAND2x1 6 NAND2x2 2 NOR2x1 6 NOR2x2 2 NAND3x1 2 NOR3x1 2
         AOI21x1 4 OAI21x1 3 XOR2x1 2 SDFHx1 4}
  thin  {INVx1 3 INVx2 1 BUFx2 1 NAND2x1 3 NAND2x2 1 NOR2x1 3 NOR2x2 1 NAND3x1 1 NOR3x1 1
         AOI21x1 1 OAI21x1 1 XOR2x1 1 SDFHx1 1}
  lane  {INVx1 5 INVx2 2 BUFx2 2 NAND2x1 6 NAND2x2 2 NOR2x1 6 NOR2x2 2 NAND3x1 1 NOR3x1 1
         AOI21x1 2 OAI21x1 1 XOR2x1 2 SDFHx1 2}
}
set spare_flavour _ASAP7_75t_L
set spare_tie     TIELOx1_ASAP7_75t_L

proc spare_master {stem} {
  set master [[ord::get_db] findMaster $stem$::spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no master $stem$::spare_flavour"
  }
  return $master
}

# Area of a number of clusters of one mix, tie cells included
proc spare_area {kind clusters} {
  set dbu  [[ord::get_db_block] getDefUnits]
  set area 0.0
  foreach {stem count} [concat $::spare_mix($kind) [list [string map [list $::spare_flavour ""] $::spare_tie] 1]] {
    set master [spare_master $stem]
    set area [expr {$area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return [expr {$area * $clusters}]
}

# Centre of the placed cells whose names match a pattern and none of the
# excluded ones, in database units
proc placed_centre {pattern {exclude {}}} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || ![$inst isPlaced]} continue
    set excluded 0
    foreach other $exclude {
      if {[string match $other [$inst getName]]} {
        set excluded 1
      }
    }
    if {$excluded} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    error "spares: no placed cell matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Rows with their occupied spans. Fixed cells, macros with their halos and
# placement blockages are occupied; movable cells are not, since the next
# placement moves them off the spares.
proc spare_rows {} {
  set block     [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                              [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Obstacles by row, rows being of one height
  set rows   [lsort -command spare_row_order [$block getRows]]
  set bottom [[[lindex $rows 0] getBBox] yMin]
  set height [expr {[[[lindex $rows 0] getBBox] yMax] - $bottom}]
  set spans  [dict create]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $bottom) / $height)}]
    set last  [expr {($y1 - 1 - $bottom) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend spans $index [list $x0 $x1]
    }
  }
  set result {}
  foreach row $rows {
    set index [expr {([[$row getBBox] yMin] - $bottom) / $height}]
    set used  {}
    if {[dict exists $spans $index]} {
      set box [$row getBBox]
      foreach span [dict get $spans $index] {
        lassign $span x0 x1
        if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
          lappend used $span
        }
      }
    }
    lappend result [list $row $used]
  }
  set rows $result
  return $rows
}

proc spare_row_order {first second} {
  expr {[[$first getBBox] yMin] - [[$second getBBox] yMin]}
}

# Nearest free span for a cell of the given width, one site kept clear on
# either side
proc spare_site {rows_name width x y} {
  upvar $rows_name rows
  set best      {}
  set best_cost 1e18
  set index     0
  foreach entry $rows {
    lassign $entry row used
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set cost_y [expr {abs([$box yMin] - $y)}]
    if {$cost_y >= $best_cost} {
      incr index
      continue
    }
    set need  [expr {$width + 2 * $site}]
    set spans [lsort -integer -index 0 $used]
    set start [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span x0 x1
      if {$x0 - $start >= $need} {
        set want [expr {$x - $width / 2 - $site}]
        set left [expr {max($start, min($want, $x0 - $need))}]
        set left [expr {[$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site}]
        if {$left + $need <= $x0} {
          set cost [expr {abs($left + $site + $width / 2 - $x) + $cost_y}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $index [expr {$left + $site}] [$box yMin] [$row getOrient]]
          }
        }
      }
      set start [expr {max($start, $x1)}]
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free site near $x $y"
  }
  lassign $best index left bottom
  set entry [lindex $rows $index]
  lset rows $index 1 [concat [lindex $entry 1] [list [list $left [expr {$left + $width}]]]]
  return [lrange $best 1 3]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# A cluster's cells stand on the nearest free sites around its centre, held
# in place. Inputs go to the cluster's tie net, driven by its own tie cell
# (the net and the cell differ in name, as a netlist requires), and outputs
# stay open. Flops
# take D from the tie, their enable from scan_en and their clock from the
# given net; the chains give them a scan input.
proc spare_cluster {rows_name name kind x y clock} {
  upvar $rows_name rows
  set block [ord::get_db_block]

  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_tie] spare_${name}_tielo]
  lassign [spare_site rows [[$tie getMaster] getWidth] $x $y] left bottom orient
  $tie setOrient $orient
  $tie setLocation $left $bottom
  $tie setPlacementStatus FIRM
  set tie_net [odb::dbNet_create $block spare_${name}_tie]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1

  set scan_enable [[$block findBTerm scan_en] getNet]
  set cells {}
  foreach {stem count} $::spare_mix($kind) {
    set master [spare_master $stem]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master spare_${name}_${stem}_$number]
      lassign [spare_site rows [$master getWidth] $x $y] left bottom orient
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $clock }
          SE      { $iterm connect $scan_enable }
          SI      { }
          default { $iterm connect $tie_net }
        }
      }
      if {$stem ne "SDFHx1"} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  return $cells
}

# Spare flops are held once the clock tree has taken them as sinks
proc hold_spare_flops {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "spares: $held spare flops held"
}

proc spare_summary {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set total 0
  dict for {master count} $counts {
    puts [format "spares: %-22s %4d" $master $count]
    incr total $count
  }
  puts "spares: $total cells"
}
