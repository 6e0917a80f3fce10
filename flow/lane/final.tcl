# ============================================================================
# final.tcl  Lane final database, DEF, netlist and figures
# ============================================================================

set db_in   6_eco.odb
set corners {ss ff}
source flow/lane/read_views.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db      $level/6_final.odb
write_def     $level/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $level/6_final.v

# ----------------------------------------------------------------------------
# Figures on extracted wires
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $level/reports/6_final_drc.rpt
set file [open $level/reports/6_final_drc.rpt]
set violations [regexp -all -nocase {violation type} [read $file]]
close $file
check_antennas -report_file $level/reports/6_final_antenna.rpt

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/ifm_lane_flow.sdc
set_propagated_clock [all_clocks]
set stage 6_final
source flow/lane/reports.tcl
source flow/lane/clock_report.tcl

set file [open $level/reports/$stage.rpt a]
puts $file [format "%-16s %12d" router_violations $violations]
close $file
