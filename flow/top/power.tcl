# ============================================================================
# power.tcl  Top supply grid, partition and memory connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -pins {M9}
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
# M5 and M6 at half the pitch of M7. At 10.8 um the rows at the top of the
# band, under the partitions, hung on 8 um of thin M5 and dropped 2.3%.
add_pdn_stripe -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 2.0

# The M6 pairs run along the channels, and the M5 straps end on the last
# pair below a partition. A pair at a partition's south edge takes the room
# of the top's landings on its pins (run 204: 235 router violations, with
# the lower pair's edge 0.26 um above a VDD strap and the upper pair's edge
# on one). The pairs therefore stand half a pitch from both pairs' edges,
# whose heights follow the partition outline.
set pair_half   [expr {(0.288 + 0.096) / 2.0}]
set lower_phase [expr {fmod($lower_y - $core_margin, 5.40)}]
set upper_phase [expr {fmod($upper_y - $core_margin, 5.40)}]
set edge_phase  [expr {$lower_phase + (fmod($upper_phase - $lower_phase + 8.10, 5.40) - 2.70) / 2.0}]
set m6_offset   [expr {fmod($edge_phase + 2.70 - $pair_half + 10.80, 5.40)}]
puts [format "M6 pairs at offset %.3f um, partition edges at %.3f and %.3f um of the pitch" \
          $m6_offset $lower_phase $upper_phase]
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset $m6_offset
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.160 -pitch 10.80 -offset 4.0
add_pdn_stripe -layer M8 -width 1.600 -spacing 1.100 -pitch 5.40  -offset 4.0
add_pdn_stripe -layer M9 -width 1.600 -spacing 1.100 -pitch 5.40  -offset 4.0

# The default via arrays above M6 break the kit's cut spacing, so the M6 to
# M7 and M8 to M9 arrays take a wider cut pitch
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# M8 straps of their own over the partitions, joined by via stacks to the
# partitions' M5 straps and by the core grid to M9. The partition grid owns
# M5 to M8 over its instances, so the core grid's M6 and M7 straps stay in
# the band and the channels.
# The partitions' M5 straps are 0.12 um wide, so the via stacks stand every
# 5.4 um along them, under M9 straps at the same pitch. With M8 and M9 at
# 21.6 um the VSS drop at u_lane1 was 3.69%, and 1.64% with M9 at 10.8 um.
# A partition's current enters the grid on the row through its centre. The
# offset puts a VDD and a VSS strap 1.35 um either side of that row, so both
# rails reach their stacks over the same 0.55 um of M5. At 4.0 um the VDD
# strap lay on the row and VSS ran 1.65 um of M5 to its stacks (1.59% against
# 0.61% on VDD). The grid puts the centre of the first VDD strap 2.71 um above
# the offset, so the offset is taken 4.06 um below the centre row, modulo the
# 5.4 um pitch.
set lane_master [[ord::get_db] findMaster ifm_lane]
set lane_middle [expr {[$lane_master getHeight] / 2000.0}]
set lane_offset [expr {fmod($lane_middle - 4.06, 5.40)}]
define_pdn_grid -name partitions -macro -cells ifm_lane
add_pdn_stripe -layer M8 -width 1.600 -spacing 1.100 -pitch 5.40 -offset $lane_offset
add_pdn_connect -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Flag memories
# ----------------------------------------------------------------------------

define_pdn_grid -name flag_memories -macro -cells fakeram7_128x64 -halo {0.5 0.5}
add_pdn_stripe -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -layers {M4 M5}
add_pdn_connect -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Split M6 landing pads of the partition via stacks
# ----------------------------------------------------------------------------

# The M5 to M7 part of each partition stack lands on one M6 pad as tall as
# the M8 strap (1.5 um), and M6 may be at most 640 nm wide across its
# length. Each such pad is redrawn as three pads of 444 nm, 72 nm apart (the
# M6 spacing at this width), within the height of the old pad so that the
# M6 tracks over the partitions stay as open as they were. Each pad carries
# two columns of six V5 and six V6 cuts, so a stack has 36 cuts a level
# where it had 20.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set nm    [expr {$dbu / 1000.0}]

proc nm_box {via layer x0 y0 x1 y1} {
  global nm tech
  odb::dbBox_create $via [$tech findLayer $layer] \
    [expr {round($x0 * $nm)}] [expr {round($y0 * $nm)}] [expr {round($x1 * $nm)}] [expr {round($y1 * $nm)}]
}

set pad_vias {}
foreach {name lower cut upper columns cut_half} {
  stack_pad_m5_m6 M5 V5 M6 {-29 29} 12
  stack_pad_m6_m7 M6 V6 M7 {-39 39} 16
} {
  set via [odb::dbVia_create $block $name]
  nm_box $via $lower -60 -222 60 222
  nm_box $via $upper -60 -222 60 222
  foreach column $columns {
    foreach row {-195 -117 -39 39 117 195} {
      nm_box $via $cut [expr {$column - $cut_half}] [expr {$row - 16}] [expr {$column + $cut_half}] [expr {$row + 16}]
    }
  }
  dict set pad_vias $cut $via
}

# The V7 arrays of the stacks sit on M7 no wider than their cuts, so each cut
# is enclosed only along the strap and an end cut not at all. A 120 nm M7
# landing under each array encloses every cut on both sides and takes the
# two columns of V6 cuts.
proc widen_v7_landing {swire sbox via} {
  global nm tech widened
  set m7 [$tech findLayer M7]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $m7 || [$box getDX] > round(40 * $nm)} continue
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    set half [expr {round(60 * $nm)}]
    set extra [expr {round(22 * $nm)}]
    odb::dbSBox_create $swire $m7 [expr {$x - $half}] [expr {$y + [$box yMin] - $extra}] \
      [expr {$x + $half}] [expr {$y + [$box yMax] + $extra}] STRIPE
    incr widened
  }
}

set pad_offsets [lmap offset {-516 0 516} {expr {round($offset * $nm)}}]
set m6 [$tech findLayer M6]
set split 0
set filled 0
set widened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      # pdngen's fill between the stacked vias is as tall as the pad
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $m6 && [$sbox getWireShapeType] eq "DRCFILL" && [$sbox getDY] > round(640 * $nm)} {
          odb::dbSBox_destroy $sbox
          incr filled
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} continue
      set tall 0
      set cut_layer ""
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq $m6 && [$box getDY] > round(640 * $nm)} { set tall 1 }
        if {[$layer getType] eq "CUT"} { set cut_layer [$layer getName] }
      }
      if {$cut_layer eq "V7"} {
        widen_v7_landing $swire $sbox $via
        continue
      }
      if {!$tall || ![dict exists $pad_vias $cut_layer]} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      odb::dbSBox_destroy $sbox
      foreach offset $pad_offsets {
        odb::dbSBox_create $swire [dict get $pad_vias $cut_layer] $x [expr {$y + $offset}] STRIPE
      }
      incr split
    }
  }
}
puts "split $split tall M6 via pads, removed $filled fills, widened $widened V7 landings"

# ----------------------------------------------------------------------------
# Partition pin edges kept free of stacks
# ----------------------------------------------------------------------------

# A partition's pins stand on its south edge, and its M8 straps fall where
# its height puts them. A strap across that edge (0.665 um above it for a
# 95.85 um partition) is joined by stacks to the ends of the core grid's M5
# straps just below, right where the top lands on the pins (run 205: 261
# router violations along the edges). Stacks from 1.5 um below to 2 um above
# each south edge go, and M5 straps that end in that band are cut back to
# its foot. The straps above keep their other stacks.
set edge_below [expr {round(1.5 * $dbu)}]
set edge_above [expr {round(2.0 * $dbu)}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifm_lane"} continue
  set box [$inst getBBox]
  lappend pin_edges [list [$box xMin] [$box xMax] [$box yMin]]
}

proc at_pin_edge {x y} {
  global pin_edges edge_below edge_above
  foreach edge $pin_edges {
    lassign $edge x0 x1 y0
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $edge_below && $y < $y0 + $edge_above} {
      return $y0
    }
  }
  return ""
}

# The rails' own stacks to M5 (V4 and below) stay, and an M5 strap is cut
# back only to just above the highest of them, so the rows under the edge
# stay on the grid.
set m5 [$tech findLayer M5]
set rail_tops [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
      set top_layer ""
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} { set top_layer [[$box getTechLayer] getName] }
      }
      if {$top_layer ne "V4"} continue
      set key "$net_name,[expr {([$sbox xMin] + [$sbox xMax]) / 2}]"
      set y [$sbox yMax]
      if {![dict exists $rail_tops $key]} {
        dict set rail_tops $key {}
      }
      dict lappend rail_tops $key $y
    }
  }
}
set cleared 0
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {[$sbox isVia]} {
        set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
        set cuts {}
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "CUT"} { lappend cuts [[$box getTechLayer] getName] }
        }
        if {[lsearch -regexp $cuts {^V[567]$}] < 0} continue
        if {[at_pin_edge $x [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] ne ""} {
          odb::dbSBox_destroy $sbox
          incr cleared
        }
        continue
      }
      # Pads and landings left by the stacks
      set layer [[$sbox getTechLayer] getName]
      if {$layer in {M5 M6 M7} && [at_pin_edge [$sbox xMin] [$sbox yMin]] ne ""
          && [at_pin_edge [$sbox xMax] [expr {[$sbox yMax] - 1}]] ne ""} {
        odb::dbSBox_destroy $sbox
        incr cleared
        continue
      }
      if {[$sbox getTechLayer] ne $m5 || [$sbox getDY] <= [$sbox getDX]} continue
      set y0 [at_pin_edge $x [$sbox yMax]]
      if {$y0 eq ""} continue
      set foot [expr {$y0 - $edge_below}]
      set key "$net_name,$x"
      if {[dict exists $rail_tops $key]} {
        foreach y [dict get $rail_tops $key] {
          if {$y < $y0 && $y + round(0.1 * $dbu) > $foot} {
            set foot [expr {$y + round(0.1 * $dbu)}]
          }
        }
      }
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox getWireShapeType]] bx0 by0 bx1 shape
      odb::dbSBox_destroy $sbox
      if {$foot > $by0} {
        odb::dbSBox_create $swire $m5 $bx0 $by0 $bx1 $foot $shape
      }
      incr trimmed
    }
  }
}
puts "removed $cleared stack vias and pads and cut back $trimmed M5 straps at the partitions' pin edges"

# ----------------------------------------------------------------------------
# Notch kept free of supply metal
# ----------------------------------------------------------------------------

# The grid generator runs the straps over the whole die, and the notch belongs
# to the cube-memory controller. Straps that reach into it are cut back 0.5 um
# short of its edges, half the M8 and M9 spacing, and the vias there go.
set keep_x0 [expr {round(($notch_x - 0.5) * $dbu)}]
set keep_x1 [expr {round($die_width * $dbu)}]
set keep_y1 [expr {round(($notch_height + 0.5) * $dbu)}]

proc in_keep_out {x0 y0 x1 y1} {
  global keep_x0 keep_x1 keep_y1
  expr {$x1 > $keep_x0 && $x0 < $keep_x1 && $y0 < $keep_y1}
}

# Only the straps from M7 up reach the notch. The rails and their via arrays
# end at the row ends beside it and are left alone.
proc upper_shape {sbox} {
  set layers {}
  if {[$sbox isVia]} {
    set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
    foreach box [$via getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  } else {
    lappend layers [[$sbox getTechLayer] getName]
  }
  foreach layer $layers {
    if {$layer ni {M7 V7 M8 V8 M9}} {
      return 0
    }
  }
  return 1
}

set cut_back 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
      if {![in_keep_out $x0 $y0 $x1 $y1] || ![upper_shape $sbox]} continue
      set via   [$sbox isVia]
      set layer [$sbox getTechLayer]
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr cut_back
      if {$via} continue
      if {$x1 - $x0 > $y1 - $y0} {
        set x1 [expr {min($x1, $keep_x0)}]
      } else {
        set y0 [expr {max($y0, $keep_y1)}]
      }
      if {$x1 > $x0 && $y1 > $y0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
      }
    }
  }

  # Supply pins on M9 follow their straps
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set boxes {}
      set touched 0
      foreach box [$pin getBoxes] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[in_keep_out $x0 $y0 $x1 $y1]} {
          set y0 [expr {max($y0, $keep_y1)}]
          set touched 1
        }
        lappend boxes [list [$box getTechLayer] $x0 $y0 $x1 $y1]
      }
      if {!$touched} continue
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach box $boxes {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus $status
    }
  }
}
puts "cut back $cut_back supply shapes at the notch"

global_connect
