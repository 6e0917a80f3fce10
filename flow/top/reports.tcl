# ============================================================================
# reports.tcl  Timing, area and floorplan figures of a top stage
# ============================================================================

set reports $level/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1                        > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                 > $reports/${stage}_electrical.rpt
check_setup -verbose                                                                 > $reports/${stage}_check_setup.rpt

# Cells of the top alone: partitions, memories, taps and fill left out
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Register places of each unit. Only registers keep their unit's name after
# synthesis, and the floorplan holds no unit in a region, so this table is
# where the units' places are read.
set units  {u_rfft_input u_tile_dealer u_collector u_flag_combiner u_reg_port u_regs}
set spread [dict create]
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  set master [$inst getMaster]
  if {$unit ni $units || [$master isBlock] || ![$master isSequential]} continue
  lassign [$inst getLocation] x y
  dict lappend spread $unit [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set places [open $reports/${stage}_units.rpt w]
puts $places [format "%-16s %9s %9s %9s" unit registers median_x median_y]
foreach unit $units {
  set points [dict get $spread $unit]
  set middle [expr {[llength $points] / 2}]
  puts $places [format "%-16s %9d %9.1f %9.1f" $unit [llength $points] \
    [lindex [lsort -real -index 0 $points] $middle 0] [lindex [lsort -real -index 1 $points] $middle 1]]
}
close $places

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}

set summary [open $reports/$stage.rpt w]
puts $summary [format "%-18s %12s"   stage          $stage]
puts $summary [format "%-18s %12.1f" wns_ps         [expr {min(0.0, [worst_slack -max])}]]
puts $summary [format "%-18s %12.1f" worst_setup_ps [worst_slack -max]]
puts $summary [format "%-18s %12.1f" tns_ps         [total_negative_slack -max]]
puts $summary [format "%-18s %12.1f" hold_ps        [worst_slack -min]]
if {[llength $corners] > 1} {
  foreach scene $corners {
    puts $summary [format "%-18s %12.1f" setup_${scene}_ps [worst_slack -max -scene $scene]]
    puts $summary [format "%-18s %12.1f" tns_${scene}_ps   [total_negative_slack -max -scene $scene]]
    puts $summary [format "%-18s %12.1f" hold_${scene}_ps  [worst_slack -min -scene $scene]]
  }
}
puts $summary [format "%-18s %12d"   cells          $cells]
puts $summary [format "%-18s %12.1f" cell_area_um2  $cell_area]
puts $summary [format "%-18s %12.1f" row_area_um2   $row_area]
puts $summary [format "%-18s %12.1f" row_util_pct   [expr {100.0 * $cell_area / $row_area}]]
close $summary

report_design_area
puts [exec cat $reports/$stage.rpt]
puts [exec cat $reports/${stage}_units.rpt]
