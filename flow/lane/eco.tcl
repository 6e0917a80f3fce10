# ============================================================================
# eco.tcl  Lane timing repair on the routed database
# ============================================================================

set db_in   6_route.odb
set corners {ss ff}
source flow/lane/read_views.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M5 -clock M2-M5

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# The SDC follows the extraction, as at sign-off: its port budgets count
# from the register nearest the mean clock arrival on these wires.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/ifm_lane_flow.sdc
set_propagated_clock [all_clocks]
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Repair and incremental route
# ----------------------------------------------------------------------------
# The stage runs whole even with nothing to mend, so that its database is
# always the one that the final stage reads.
# Setup is aimed 20 ps past zero, because sign-off extracts and times the
# layout afresh and found the first routed lane only 0.3 ps inside setup, and
# flat timing reads the product path of release 1.1 about 8 ps below the
# partition alone.
# Hold is aimed 10 ps past zero at the ends that miss that, and nothing is
# kept in hand at the others. The padding of every end cost about 700
# buffers, and sign-off reads hold about 3 ps below the flow's figure.
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -hold_missed_only

# ----------------------------------------------------------------------------
# Threshold swaps on near misses
# ----------------------------------------------------------------------------
# The repair leaves paths a few picoseconds short of the margin when it
# prices the next move above its gain. Along each such path, RVT cells are
# swapped for their LVT twins one at a time until the end meets the margin.
# A swap that leaves the end under 2 ps of hold is undone, and port buffers
# are kept as they are.
set setup_margin 20.0
set swapped 0
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $setup_margin] {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
        if {[get_property $endpoint slack_max] >= $setup_margin} {
            break
        }
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
            continue
        }
        set inst   [$pin instance]
        set master [get_property $inst ref_name]
        if {![regexp {^(.*)_R$} $master -> stem] || [[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} {
            continue
        }
        replace_cell $inst ${stem}_L
        if {[get_property $endpoint slack_min] < 2.0} {
            replace_cell $inst $master
        } else {
            incr swapped
        }
    }
}
puts "eco: $swapped cells swapped to LVT"

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $level/reports/6_eco_congestion.rpt

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M5 \
    -output_drc           $level/reports/6_eco_drc.rpt \
    -verbose              1

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db  $level/6_eco.odb
write_def $level/6_eco.def

# ----------------------------------------------------------------------------
# Checks and figures
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $level/reports/6_eco_drc_final.rpt
set file [open $level/reports/6_eco_drc_final.rpt]
set violations [regexp -all -nocase {violation type} [read $file]]
close $file

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc constraints/ifm_lane_flow.sdc
set_propagated_clock [all_clocks]
set stage 6_eco
source flow/lane/reports.tcl
source flow/lane/clock_report.tcl

set file [open $level/reports/$stage.rpt a]
puts $file [format "%-16s %12d" router_violations $violations]
close $file
