# ============================================================================
# reports.tcl  Timing and area figures of a lane stage
# ============================================================================

set report $level/reports/$stage.rpt
set worst_setup [worst_slack -max]
set worst_hold  [worst_slack -min]

report_checks -path_delay max -group_path_count 10 -digits 1 -fields {fanout cap slew} > $level/reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1                          > $level/reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                   > $level/reports/${stage}_electrical.rpt

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
set slvt_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP CORE_SPACER}} {
        continue
    }
    incr cells
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL [$master getName]]} {
        set slvt_area [expr {$slvt_area + $area}]
    }
}

set file [open $report w]
puts $file [format "%-16s %12s"   stage          $stage]
puts $file [format "%-16s %12.1f" wns_ps         [expr {min(0.0, $worst_setup)}]]
puts $file [format "%-16s %12.1f" worst_setup_ps $worst_setup]
puts $file [format "%-16s %12.1f" tns_ps         [total_negative_slack -max]]
puts $file [format "%-16s %12.1f" hold_ps        $worst_hold]
puts $file [format "%-16s %12d"   cells          $cells]
puts $file [format "%-16s %12.1f" cell_area_um2  $cell_area]
puts $file [format "%-16s %12d"   hold_buffers   $hold_buffers]
puts $file [format "%-16s %12.1f" hold_area_pct  [expr {100.0 * $hold_area / $cell_area}]]
puts $file [format "%-16s %12.1f" slvt_area_pct  [expr {100.0 * $slvt_area / $cell_area}]]
close $file

report_design_area
puts [exec cat $report]
