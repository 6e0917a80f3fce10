# ============================================================================
# eco.tcl  Top timing repair on the routed database
# ============================================================================

set db_in   6_route.odb
set corners {ss ff}
source flow/top/read_views.tcl

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The SDC follows the extraction, as at sign-off
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/ifm_top_flow.sdc
set_propagated_clock [all_clocks]
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Repair and incremental route
# ----------------------------------------------------------------------------

# The stage runs whole even with nothing to mend, so that the final stage
# always reads its database
global_route -start_incremental

# The flow prices the wires from the partitions' outputs from placement. On
# extracted wires four tout_ nets of u_lane0 and u_lane2 passed the flow's
# slew limit (339 ps on u_lane0's tout_data[8], over the sign-off's 320 ps,
# run 233). Each partition output whose slew passes the limit gets a buffer
# beside its pin. A full design repair here buffered 3,139 nets.
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set slew_buffers {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  if {![string match u_lane*/* $pin] || [get_property [get_pins $pin] direction] ne "output"} continue
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lappend slew_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net \
                          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                          -buffer_name slew_buffer -net_name slew_net]
  puts "eco: buffer on $net for the slew at $pin"
}
detailed_placement
repair_timing -setup -repair_tns 100

# Restructuring can take a port's buffer into a gate (rep_ready into the
# load enable of the output register). Such inputs get a buffer again,
# held against later repairs.
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk reg_clk}} continue
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set bare  [lmap pin $loads {
    if {[string match BUF* [get_property [$pin instance] ref_name]]} continue
    set pin
  }]
  if {[llength $bare]} {
    set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $port]] \
                  -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch $buffer
    puts "eco: buffer on [get_full_name $port]"
  }
}
# Hold is repaired to 9 ps, and only at ends that miss it. With 2 ps the
# routed top kept 3.8 ps at FF, below the 6 ps that the first full pass left
# for the flat paths, and with 7 ps and no padding flat hold was 7.2 ps.
repair_timing -hold -hold_margin 9 -max_buffer_percent 10 -hold_missed_only
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $level/reports/6_eco_congestion.rpt

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $level/reports/6_eco_drc.rpt \
  -verbose              1

write_db  $level/6_eco.odb
write_def $level/6_eco.def

# ----------------------------------------------------------------------------
# Figures on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc constraints/ifm_top_flow.sdc
set_propagated_clock [all_clocks]
set stage 6_eco
source flow/top/reports.tcl
source flow/top/tap_report.tcl
source flow/top/drc_count.tcl
