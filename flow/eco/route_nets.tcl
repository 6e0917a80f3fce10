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

set handle  [open $level/eco_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle
set routed [dict create]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "route: changed net $name is missing or still wired"
  }
  dict set routed $name $net
}

# ----------------------------------------------------------------------------
# Every other net held as special wiring
# ----------------------------------------------------------------------------

# The router moves regular wires of other nets to make way, fixed or not.
# Special wires it leaves alone, so each held net's shapes become special
# wires at exactly their place, vias as vias.
set held   0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special  [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape    [odb::dbShape]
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
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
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
# over the whole layout afterwards
drt::check_drc -output_file $level/reports/eco_route_drc_check.rpt
set violations 0
foreach report {eco_route_drc.rpt eco_route_drc_check.rpt} {
  set file [open $level/reports/$report]
  incr violations [regexp -all -nocase {violation type} [read $file]]
  close $file
}
puts "route: $violations router violations"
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
