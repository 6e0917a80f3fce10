# ============================================================================
# tap_report.tcl  Tap arrivals, insertion and skew over both levels
# ============================================================================

# Arrivals are read per corner, early and late with the derates. The
# partition's own insertion is read from its Liberty views
# (min_clock_tree_path and max_clock_tree_path at the tap's slew), so the
# partition flops count as the tap plus that range. Skew is taken over the
# mean of early and late, as the port budgets count.

proc pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "tap report: no rising clk arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

proc tree_path_delay {library kind slew} {
  set file [open $library]
  set text [read $file]
  close $file
  # Braces in the patterns are written as \x7b and \x7d
  if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" \
          $text -> template values]} {
    error "tap report: no $kind clock tree path in $library"
  }
  regexp "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
  set index  [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set lane_libraries [dict create ss $::env(LANE_LIB_SS) ff $::env(LANE_LIB_FF)]
set lane_pins      [get_pins -of_objects [get_cells -filter "ref_name == ifm_lane" *] -filter "name == clk"]
set top_pins       [lmap pin [all_registers -clock clk -clock_pins] {
  if {[get_property [$pin instance] ref_name] eq "ifm_lane"} continue
  set pin
}]

file mkdir $level/reports
set report [open $level/reports/tap_report.txt w]
puts $report "# Clock taps of ifm_top, written by flow/top/tap_report.tcl at stage $stage (ps)"
puts $report ""
puts $report [format "%-6s %-10s %10s %10s %10s" corner tap early late slew]

set summary {}
foreach scene $corners {
  set lane_min   1e9
  set lane_max  -1e9
  set tap_means  {}
  set tap_lates  {}
  set sink_means {}
  set insertion  0.0
  foreach pin $lane_pins {
    lassign [pin_arrival $pin $scene] early late
    set slew [get_property $pin slew_max]
    set inner_min [tree_path_delay [dict get $lane_libraries $scene] min $slew]
    set inner_max [tree_path_delay [dict get $lane_libraries $scene] max $slew]
    set mean      [expr {($early + $late) / 2}]
    lappend tap_means $mean
    lappend tap_lates $late
    lappend sink_means [expr {$mean + $inner_min}] [expr {$mean + $inner_max}]
    set lane_min  [expr {min($lane_min, $inner_min)}]
    set lane_max  [expr {max($lane_max, $inner_max)}]
    set insertion [expr {max($insertion, $late + $inner_max)}]
    puts $report [format "%-6s %-10s %10.1f %10.1f %10.1f" $scene [get_full_name [$pin instance]] $early $late $slew]
  }

  set top_means {}
  foreach pin $top_pins {
    lassign [pin_arrival $pin $scene] early late
    lappend top_means [expr {($early + $late) / 2}]
    set insertion [expr {max($insertion, $late)}]
  }
  set all_means [concat $sink_means $top_means]

  dict set summary $scene tap_spread_ps      [expr {[tcl::mathfunc::max {*}$tap_lates] - [tcl::mathfunc::min {*}$tap_lates]}]
  dict set summary $scene tap_mean_ps        [expr {[tcl::mathop::+ {*}$tap_means] / [llength $tap_means]}]
  dict set summary $scene lane_inner_min_ps  $lane_min
  dict set summary $scene lane_inner_max_ps  $lane_max
  dict set summary $scene lane_flops_min_ps  [tcl::mathfunc::min {*}$sink_means]
  dict set summary $scene lane_flops_max_ps  [tcl::mathfunc::max {*}$sink_means]
  dict set summary $scene top_sinks_min_ps   [tcl::mathfunc::min {*}$top_means]
  dict set summary $scene top_sinks_mean_ps  [expr {[tcl::mathop::+ {*}$top_means] / [llength $top_means]}]
  dict set summary $scene top_sinks_max_ps   [tcl::mathfunc::max {*}$top_means]
  dict set summary $scene insertion_ps       $insertion
  dict set summary $scene skew_ps            [expr {[tcl::mathfunc::max {*}$all_means] - [tcl::mathfunc::min {*}$all_means]}]
}

puts $report ""
puts $report [format "%-20s %10s %10s" figure {*}$corners]
foreach figure [dict keys [dict get $summary [lindex $corners 0]]] {
  puts $report [format "%-20s %10.1f %10.1f" $figure {*}[lmap scene $corners {dict get $summary $scene $figure}]]
}
puts $report ""
puts $report "# top sinks: [llength $top_pins] register and memory clock pins of clk"
puts $report "# skew: mean arrival over the top sinks and the partition flops (tap plus inner range)"
puts $report "# insertion: latest late arrival at any sink"
close $report
puts [exec cat $level/reports/tap_report.txt]
