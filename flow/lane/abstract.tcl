# ============================================================================
# abstract.tcl  Lane timing view of one corner, LEF with the slow one
# ============================================================================

# One corner a session: with several corners loaded, the fast view would get
# the slow clock-to-output and hide hold misses at the top. The views come
# from the final database, so they carry the tree's latency.
set db_in 6_final.odb
source flow/lane/read_views.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $level/abstract/ifm_lane_abstract.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ifm_lane_$corner -cell_name ifm_lane $level/abstract/ifm_lane_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $level/abstract/ifm_lane.lef
}
