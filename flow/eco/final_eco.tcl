# ============================================================================
# final_eco.tcl  Database, DEF and netlist of the patched top
# ============================================================================

set level $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LANE_LEF)] {
  read_lef $lef
}
read_def $level/6_eco_splice.def

# Every net must hang together by its metal
set faults [check_wiring]
if {$faults} {
  error "final: $faults wiring faults"
}

# Final names are given by make once the checks have passed
write_db      $level/6_eco_final.odb
write_def     $level/6_eco_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $level/6_eco_final.v
