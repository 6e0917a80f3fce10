# ============================================================================
# ifm_top_flow.sdc  Top constraints read by the layout flow
# ============================================================================
# The flow times both modes at once. scan_en is left free, so shift paths get
# hold repair together with the functional ones.

source [file join [file dirname [info script]] ifm_top.sdc]

unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# clk: scan enable
# ----------------------------------------------------------------------------

# scan_en switches only between shift and capture, with at least ten
# functional cycles of settling from the tester. Its setup is checked over
# ten cycles, which spares the tree to 5,000 scan flops and four partitions
# from settling within one. Hold stays at the launch edge. Sign-off holds
# scan_en constant in each mode and does not read this file.
set scan_outside [at_mean_arrival clk]
set_input_delay {*}$scan_outside -max 360 [get_ports scan_en]
set_input_delay {*}$scan_outside -min   0 [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold   9 -from [get_ports scan_en]

# scan_en also gates reg_ack through the register-port reset, where the
# crossing bound to reg_clk would time it against a 4 ns output budget
set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Slew margin
# ----------------------------------------------------------------------------

# The partitions' outputs allow 320 ps. Their long wires to the collector
# were estimated under that and came out at 333 ps on extracted wires, so
# the flow repairs to 280 ps.
set_max_transition 280 [current_design]

# ----------------------------------------------------------------------------
# clk: partition scan outputs
# ----------------------------------------------------------------------------

# A partition keeps 200 ps of a scan output's crossing, but its timing view
# gives the time that it uses, about 20 ps less. The flow times these ports
# as if the partition used its whole share, which holds the budget in all
# four instances.
set partition_scan_outputs [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat scan_out\[$chain\]}]]
set_output_delay {*}[at_mean_arrival clk] -max [expr {325 + 20}] $partition_scan_outputs

# ----------------------------------------------------------------------------
# clk: partition scan inputs
# ----------------------------------------------------------------------------

# The scan inputs run from the die edge straight to the partitions, whose
# budget lets them change 20 ps before the mean clock. They reached a
# partition 21 ps early (run 214), so the flow times them as if the die pins
# changed 30 ps early, which lengthens their hold side.
set partition_scan_inputs [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat scan_in\[$chain\]}]]
set_input_delay {*}[at_mean_arrival clk] -min -30 $partition_scan_inputs

# ----------------------------------------------------------------------------
# clk: partition outputs at their budget
# ----------------------------------------------------------------------------

# A partition keeps 240 ps of a tile output's crossing and 280 ps of the
# other outputs', counted from the mean clock arrival at its registers,
# which stands about 250 ps after its clk pin at SS. Its timing view gives
# the time that it uses, about 115 ps less on tout_, so the flow left the
# wires from u_lane2 to the collector 48 ps over the top's share (run 226).
# The flow times these outputs late as if the partition used its whole
# share. Only the late arc of the slow corner is set, so hold repair sees
# the real one.
set late_scene {}
if {[info exists ::corners] && [llength $::corners] > 1} {
  set late_scene [list -scene ss]
}
foreach lane [get_cells -filter "ref_name == ifm_lane" *] {
  set name [get_full_name $lane]
  foreach {ports share} {{tout_data* tout_valid tout_last} 240 {tin_ready chain_out_*} 280} {
    foreach pin [get_pins -of_objects $lane -filter "direction == output"] {
      set port [get_property $pin lib_pin_name]
      foreach pattern $ports {
        if {[string match $pattern $port]} {
          set_assigned_delay -cell -max {*}$late_scene -from [get_pins $name/clk] -to $pin [expr {250 + $share}]
        }
      }
    }
  }
}
