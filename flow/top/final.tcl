# ============================================================================
# final.tcl  Top fillers, final database, DEF and netlist
# ============================================================================

set db_in   6_eco.odb
set corners {ss ff}
source flow/top/read_views.tcl

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Fillers only, no decap cells, which could break spacing to the wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db      $level/6_final.odb
write_def     $level/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $level/6_final.v

# ----------------------------------------------------------------------------
# Figures on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/ifm_top_flow.sdc
set_propagated_clock [all_clocks]
set stage 6_final
source flow/top/reports.tcl
source flow/top/tap_report.tcl
source flow/top/drc_count.tcl
