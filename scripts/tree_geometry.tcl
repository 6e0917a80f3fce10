# ============================================================================
# tree_geometry.tcl  Tap paths, routed arm lengths and unit places
# ============================================================================

# Sourced by level_parasitics.tcl on a database that holds partitions. Writes
# $output.places, which the timing sessions read, since they see no layout.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set um    [expr {1.0 / $dbu}]

# ----------------------------------------------------------------------------
# Routed length between two pins of one net
# ----------------------------------------------------------------------------
# The router writes a wire as many short paths that meet by position, so the
# wire is rebuilt as a graph of points per layer, with vias as free edges and
# every point that lies on a segment splitting it. The length is the
# shortest way from any point on the driver pin to any point on the load pin.
proc routed_length {net driver load} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder  [odb::dbWireDecoder]
    $decoder begin $wire
    set segments  {}
    set vias      {}
    set junctions [dict create]
    set previous  ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH {
                set previous ""
                set layer [[$decoder getLayer] getName]
            } \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set layer    [[$decoder getLayer] getName]
                set previous [dict get $junctions [$decoder getJunctionValue]]
                lset previous 2 $layer
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                set point [list $x $y $layer]
                if {$previous ne "" && $previous ne $point} {
                    lappend segments [list $previous $point]
                }
                set previous $point
                dict set junctions [$decoder getJunctionId] $point
            } \
            $::odb::dbWireDecoder_TECH_VIA - \
            $::odb::dbWireDecoder_VIA {
                if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                } else {
                    set via [[$decoder getVia] getTechVia]
                }
                if {$previous eq ""} continue
                lassign $previous x y
                set bottom [[$via getBottomLayer] getName]
                set top    [[$via getTopLayer] getName]
                lappend vias [list [list $x $y $bottom] [list $x $y $top]]
                set layer    [expr {$layer eq $bottom ? $top : $bottom}]
                set previous [list $x $y $layer]
                dict set junctions [$decoder getJunctionId] $previous
            }
    }

    # Points, then segments split at every point on them
    set points [dict create]
    foreach pair [concat $segments $vias] {
        foreach point $pair {
            dict set points $point {}
        }
    }
    set edges [dict create]
    foreach pair $vias {
        dict lappend edges [lindex $pair 0] [list [lindex $pair 1] 0]
        dict lappend edges [lindex $pair 1] [list [lindex $pair 0] 0]
    }
    foreach pair $segments {
        lassign $pair from to
        lassign $from x0 y0 layer
        lassign $to   x1 y1
        set inner [list $from $to]
        dict for {point -} $points {
            lassign $point x y other
            if {$other eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1)
                && $y >= min($y0, $y1) && $y <= max($y0, $y1) && ($x0 == $x1 || $y0 == $y1)} {
                lappend inner $point
            }
        }
        set inner [lsort -unique [lsort -integer -index [expr {$x0 == $x1 ? 1 : 0}] $inner]]
        set inner [lsort -integer -index [expr {$x0 == $x1 ? 1 : 0}] $inner]
        for {set i 1} {$i < [llength $inner]} {incr i} {
            set a [lindex $inner [expr {$i - 1}]]
            set b [lindex $inner $i]
            set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            dict lappend edges $a [list $b $length]
            dict lappend edges $b [list $a $length]
        }
    }

    # Shortest way, from the points on the driver pin
    set distance [dict create]
    foreach {pin_term role} [list $driver source $load sink] {
        set box [$pin_term getBBox]
        set found {}
        dict for {point -} $points {
            lassign $point x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend found $point
            }
        }
        set ends($role) $found
    }
    if {![llength $ends(source)] || ![llength $ends(sink)]} {
        return ""
    }
    set open [dict create]
    foreach point $ends(source) {
        dict set open $point 0
    }
    set done [dict create]
    while {[dict size $open]} {
        set best ""
        dict for {point value} $open {
            if {$best eq "" || $value < $best_value} {
                set best $point
                set best_value $value
            }
        }
        dict unset open $best
        dict set done $best $best_value
        if {![dict exists $edges $best]} continue
        foreach edge [dict get $edges $best] {
            lassign $edge next length
            if {[dict exists $done $next]} continue
            set value [expr {$best_value + $length}]
            if {![dict exists $open $next] || $value < [dict get $open $next]} {
                dict set open $next $value
            }
        }
    }
    set shortest ""
    foreach point $ends(sink) {
        if {[dict exists $done $point]} {
            set value [dict get $done $point]
            if {$shortest eq "" || $value < $shortest} {
                set shortest $value
            }
        }
    }
    return $shortest
}

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------
# A clock pin is traced back through the buffers and clock gates to the clk
# port. Every net on the way gives its driver and its routed length to the
# next pin.
proc trace_clock {places label load} {
    set um   [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set hops {}
    for {set depth 0} {$depth < 40} {incr depth} {
        set net    [$load getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set hops [linsert $hops 0 [list port [$net getName] - -]]
            break
        }
        set buffer [$driver getInst]
        set length [routed_length $net $driver $load]
        if {$length eq ""} {
            set length unrouted
        } else {
            set length [format %.3f [expr {$length * $um}]]
        }
        lassign [$buffer getLocation] x y
        set hops [linsert $hops 0 [list [$buffer getName] [$net getName] $length \
            [format "%.3f %.3f %s" [expr {$x * $um}] [expr {$y * $um}] [[$buffer getMaster] getName]]]]
        set load [$buffer findITerm A]
        if {$load eq "NULL"} {
            set load [$buffer findITerm CLK]
        }
        if {$load eq "NULL"} {
            break
        }
    }
    foreach hop $hops {
        lassign $hop driver net length place
        puts $places [format "hop     %-16s %-30s %-30s %10s  %s" $label $driver $net $length $place]
    }
}

set places [open $output.places w]
puts $places "# Clock paths and places of [$block getName], written by scripts/tree_geometry.tcl from $database (um)"

set die [$block getDieArea]
puts $places [format "die     %9.3f %9.3f" [expr {[$die dx] * $um}] [expr {[$die dy] * $um}]]
puts $places [format "spine   %9.3f" [expr {([$die xMin] + [$die xMax]) / 2.0 * $um}]]

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "ifm_lane"} continue
    set box  [$inst getBBox]
    puts $places [format "lane    %-16s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
        [expr {[$box xMin] * $um}] [expr {[$box yMin] * $um}] [expr {[$box xMax] * $um}] [expr {[$box yMax] * $um}]]
    trace_clock $places [$inst getName] [$inst findITerm clk]
}

# The flag combiner ends the flag chain, so its clock path is traced too
set combiner ""
foreach inst [$block getInsts] {
    if {[string match u_flag_combiner.* [$inst getName]] && [[$inst getMaster] isSequential]
        && ($combiner eq "" || [string compare [$inst getName] [$combiner getName]] < 0)} {
        set combiner $inst
    }
}
if {$combiner ne ""} {
    foreach iterm [$combiner getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            trace_clock $places u_flag_combiner $iterm
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Unit places
# ----------------------------------------------------------------------------
# Only registers keep their unit's name after synthesis, so a unit stands at
# the median place of its registers.
set units {u_tile_dealer u_collector u_flag_combiner}
set spread [dict create]
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $units || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    dict lappend spread $unit [list [expr {$x * $um}] [expr {$y * $um}]]
}
foreach unit $units {
    if {![dict exists $spread $unit]} continue
    set points [dict get $spread $unit]
    set middle [expr {[llength $points] / 2}]
    puts $places [format "unit    %-16s %9.3f %9.3f" $unit \
        [lindex [lsort -real -index 0 $points] $middle 0] [lindex [lsort -real -index 1 $points] $middle 1]]
}
close $places
