# ============================================================================
# abstract.tcl  Lane timing view of one corner, LEF with the slow one
# ============================================================================

# One corner a session: with several corners loaded, the fast view would get
# the slow clock-to-output and hide hold misses at the top.
set db_in 4_dplace.odb
source flow/lane/read_views.tcl
read_sdc $level/abstract/ifm_lane_abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ifm_lane_$corner -cell_name ifm_lane $level/abstract/ifm_lane_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $level/abstract/ifm_lane.lef
}
