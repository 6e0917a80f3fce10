# ============================================================================
# report_eco.tcl  Timing of the patched top and of its new paths
# ============================================================================

set db_in   6_eco_final.odb
set corners {ss ff}
source flow/top/read_views.tcl

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/ifm_top_flow.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Paths through the new pins
# ----------------------------------------------------------------------------

proc path_slack {kind scene pin} {
  with_output_to_variable text [list report_checks -path_delay $kind -scenes $scene -through [get_pins $pin] \
                                  -fields {cap slew} -digits 1]
  puts $::paths $text
  if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return "-"
  }
  return $slack
}

set handle [open $level/eco_pins.txt]
set pins   [split [string trim [read $handle]] "\n"]
close $handle
file mkdir $level/reports
set paths   [open $level/reports/eco_paths.rpt w]
set summary [open $level/reports/eco_timing.rpt w]
puts $summary [format "%-48s %-4s %9s %9s" pin scene setup_ps hold_ps]
# A new pin through which no path is timed, or a negative slack, stops the
# stage, so that no view of a failing patch takes a final name
set misses {}
foreach pin $pins {
  foreach scene $corners {
    set setup [path_slack max $scene $pin]
    set hold  [path_slack min $scene $pin]
    set line  [format "%-48s %-4s %9s %9s" $pin $scene $setup $hold]
    puts $summary $line
    puts "eco: $line"
    foreach slack [list $setup $hold] {
      if {$slack eq "-" || $slack < 0} {
        lappend misses "$pin $scene"
      }
    }
  }
}
close $paths
close $summary

set stage 6_final
source flow/top/reports.tcl
source flow/top/tap_report.tcl
source flow/top/drc_count.tcl

# The joins and the routed nets are checked in the whole layout once more
if {$violations} {
  error "eco: $violations router violations in the final layout"
}
if {[llength $misses] > 0} {
  error "eco: [llength $misses] new pins miss setup or hold or have no timed path: [lrange $misses 0 9]"
}
