# ============================================================================
# clock_report.tcl  Insertion delay, skew and clock pin slew
# ============================================================================

# Figures per corner at the register clock pins, the banks included. The
# mean is the one that the port budgets count from.
set report $level/reports/${stage}_clock.rpt
set file   [open $report w]

foreach scene $corners {
    with_output_to_variable text [list report_clock_latency -scenes $scene -digits 1]
    regexp {([-0-9.]+)\s+([-0-9.]+) latency} $text -> earliest latest
    set mean [mean_clock_arrival clk $scene]
    puts $file [format "%-24s %10.1f" insertion_min_${scene}_ps  $earliest]
    puts $file [format "%-24s %10.1f" insertion_max_${scene}_ps  $latest]
    puts $file [format "%-24s %10.1f" insertion_mean_${scene}_ps $mean]
    puts $file [format "%-24s %10.1f" spread_${scene}_ps         [expr {$latest - $earliest}]]
}

set flop_slew 0.0
set bank_slew 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        set bank_slew [expr {max($bank_slew, $slew)}]
    } else {
        set flop_slew [expr {max($flop_slew, $slew)}]
    }
}
puts $file [format "%-24s %10.1f" clock_slew_flops_ps $flop_slew]
puts $file [format "%-24s %10.1f" clock_slew_banks_ps $bank_slew]
close $file

report_clock_skew -digits 1 > $level/reports/${stage}_skew.rpt
report_clock_latency -digits 1 >> $level/reports/${stage}_skew.rpt
puts [exec cat $report]
