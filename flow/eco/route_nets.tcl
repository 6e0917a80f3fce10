# ============================================================================
# route_nets.tcl  Route of the changed nets around held wiring
# ============================================================================

set level $::env(LEVEL_DIR)

# The route runs on a fixed thread count, apart from THREADS, so that its
# wires cannot follow the count a build is started with
set route_threads 4
set_thread_count $route_threads

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LANE_LEF)] {
  read_lef $lef
}

# The session starts from the patched DEF and is thrown away after the
# route, because it turns every other net into special wiring
read_def $level/6_eco_edit.def
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# Changed nets come unwired, or with their wires where they reach above M5
# and only gained pins
set handle   [open $level/eco_nets.txt]
set routed   [dict create]
set extended [dict create]
foreach line [split [string trim [read $handle]] "\n"] {
  set fields [split $line "\t"]
  lassign $fields name kind
  set net [$block findNet $name]
  if {$net eq "NULL" || $kind ni {unwired extended} || ($kind eq "unwired") != ([$net getWire] eq "NULL")} {
    error "route: changed net $name is missing or not $kind"
  }
  if {$kind eq "extended"} {
    dict set extended $name [lrange $fields 2 end]
  } else {
    dict set routed $name $net
  }
}
close $handle

# ----------------------------------------------------------------------------
# Every other net held as special wiring
# ----------------------------------------------------------------------------

# The router moves regular wires of other nets to make way, fixed or not.
# Special wires it leaves alone, so each held net's shapes become special
# wires at exactly their place, vias as vias. A tap, given as the segment
# and its two remaining pieces, replaces that segment.
proc hold_wire {net {tap {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special  [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape    [odb::dbShape]
  set shapes   0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set layer [$shape getTechLayer]
      set box   [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[llength $tap] && [$layer getName] eq [lindex $tap 0] && $box eq [lindex $tap 1]} {
        foreach piece [lrange $tap 2 3] {
          odb::dbSBox_create $special $layer {*}$piece NONE
        }
      } else {
        odb::dbSBox_create $special $layer {*}$box NONE
      }
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  return $shapes
}

# ----------------------------------------------------------------------------
# Taps on nets that keep their wires
# ----------------------------------------------------------------------------

# The router routes a net whose wires reach above M5 anew, and a net's own
# special wiring does not count as joined to its pins. The new pins of such
# a net therefore move to a net of their own, which is routed to a port
# placed on a segment of the kept wires on M2 to M5, nearest the new pins.
# The segment is held in two pieces with a gap of 0.12 um either side of
# the port, so the port touches no held shape. In the final layout the
# segment is whole and the new wiring lands on it.
set tap_half   [expr {round(0.036 * $dbu)}]
set tap_gap    [expr {round(0.12 * $dbu)}]
set tap_margin [expr {$tap_half + $tap_gap + round(0.1 * $dbu)}]

proc tap_on {net points} {
  set count [llength $points]
  set x0 [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y0 [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set best      {}
  set best_cost 0
  set iterator [odb::dbWireShapeItr]
  set shape    [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M2 M3 M4 M5}} continue
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] left bottom right top
    set along_x [expr {$right - $left >= $top - $bottom}]
    if {$along_x} {
      if {$right - $left < 2 * $::tap_margin} continue
      set x [expr {max($left + $::tap_margin, min($x0, $right - $::tap_margin))}]
      set y [expr {($bottom + $top) / 2}]
    } else {
      if {$top - $bottom < 2 * $::tap_margin} continue
      set x [expr {($left + $right) / 2}]
      set y [expr {max($bottom + $::tap_margin, min($y0, $top - $::tap_margin))}]
    }
    set cost [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best ne "" && $cost >= $best_cost} continue
    set best_cost $cost
    set layer     [[$shape getTechLayer] getName]
    set half      $::tap_half
    set gap       [expr {$::tap_half + $::tap_gap}]
    if {$along_x} {
      set best [list $layer [list $left $bottom $right $top] \
                  [list $left $bottom [expr {$x - $gap}] $top] [list [expr {$x + $gap}] $bottom $right $top] \
                  [list [expr {$x - $half}] $bottom [expr {$x + $half}] $top]]
    } else {
      set best [list $layer [list $left $bottom $right $top] \
                  [list $left $bottom $right [expr {$y - $gap}]] [list $left [expr {$y + $gap}] $right $top] \
                  [list $left [expr {$y - $half}] $right [expr {$y + $half}]]]
    }
  }
  return $best
}

set joins [open $level/eco_joins.txt w]
set index 0
dict for {name pins} $extended {
  set net    [$block findNet $name]
  set points {}
  set iterms {}
  foreach pin $pins {
    set split [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "route: $pin is not a pin of $name"
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
    lappend iterms $iterm
  }
  set tap [tap_on $net $points]
  if {![llength $tap]} {
    error "route: $name has no segment on M2 to M5 long enough for a tap"
  }

  hold_wire $net $tap
  set join [odb::dbNet_create $block eco_join_$index]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $join
  }
  set port [odb::dbBTerm_create $join eco_join_$index]
  $port setIoType INOUT
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [$tech findLayer [lindex $tap 0]] {*}[lindex $tap 4]
  $pin setPlacementStatus FIRM
  dict set routed eco_join_$index $join
  puts $joins [join [list eco_join_$index $name [lindex $tap 0] [lindex $tap 1]] "\t"]
  puts "route: $name joined on [lindex $tap 0] at {[lindex $tap 4]} by eco_join_$index"
  incr index
}
close $joins

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set held   0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  incr shapes [hold_wire $net]
  $net setSpecial
  incr held
}
puts "route: $held nets held with $shapes shapes, [dict size $routed] nets to route"

# ----------------------------------------------------------------------------
# Route on M2 to M5
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M5
global_route -congestion_report_file $level/reports/eco_route_congestion.rpt
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M5 \
  -output_drc           $level/reports/eco_route_drc.rpt \
  -verbose              1

# Violations that the route left, opens among them, and those of a check
# over the whole layout afterwards. The pieces of a tapped segment are not
# the final layout, so violations among held shapes alone, or between a
# join and its own net, are left to the check of the final layout, which
# must find none.
set file [open $level/eco_joins.txt]
set own  [dict create]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] join name
  dict set own $join $name
}
close $file
drt::check_drc -output_file $level/reports/eco_route_drc_check.rpt
set violations 0
set deferred   0
foreach report {eco_route_drc.rpt eco_route_drc_check.rpt} {
  set file [open $level/reports/$report]
  set text [read $file]
  close $file
  foreach {- sources} [regexp -all -inline -nocase {violation type:[^\n]*\n\s*srcs:([^\n]*)} $text] {
    set nets [lsort -unique [regexp -all -inline {net:\S+} $sources]]
    set nets [lmap net $nets {string range $net 4 end}]
    set routed_nets [lmap net $nets {expr {[dict exists $routed $net] ? $net : [continue]}}]
    set pair_only [expr {[llength $nets] == 2 && [llength $routed_nets] == 1 && [dict exists $own $routed_nets] &&
                         [dict get $own $routed_nets] in $nets}]
    if {[llength $routed_nets] && !$pair_only} {
      incr violations
    } else {
      incr deferred
    }
  }
  if {[regexp -all -nocase {violation type} $text] != [llength [regexp -all -inline -nocase {violation type:[^\n]*\n\s*srcs:} $text]]} {
    error "route: $report not understood"
  }
}
puts "route: $violations router violations, $deferred among held shapes or a join and its net"
if {$violations} {
  error "route: $violations router violations left"
}

set unrouted {}
dict for {name net} $routed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "route: nets left without wire: $unrouted"
}

write_def $level/6_eco_route.def
