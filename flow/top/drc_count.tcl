# ============================================================================
# drc_count.tcl  Router check of a routed top stage
# ============================================================================

drt::check_drc -output_file $level/reports/${stage}_drc_check.rpt
set file [open $level/reports/${stage}_drc_check.rpt]
set violations [regexp -all -nocase {violation type} [read $file]]
close $file

set file [open $level/reports/$stage.rpt a]
puts $file [format "%-18s %12d" router_violations $violations]
close $file
puts "$stage: $violations router violations"
