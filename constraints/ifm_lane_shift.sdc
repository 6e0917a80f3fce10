# ============================================================================
# ifm_lane_shift.sdc  Lane partition constraints, scan shift mode
# ============================================================================
# Units: ps and fF. Port delays count from the mean clock arrival at the
# registers.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The banks have a typical view only, so they get twice the derate. Their
# setup and hold times both grow by it (50 ps of hold becomes 55 ps).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Neighbours at the top
# ----------------------------------------------------------------------------
# Every lane port faces a top repeater or register, the clock a tree buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The functional budgets are kept in shift, where they leave ample room.
set input_max    492
set input_min    -20
set output_max   492
set output_min   -40

set reset_input_max  532
set reset_input_min  -35
set scan_input_min   -20
set tile_output_max  532
set scan_output_max  572
set scan_output_min    0

set outside [at_mean_arrival clk]

# Tile input
set_input_delay  {*}$outside -max $input_max  [get_ports {tin_data[*] tin_flags[*] tin_valid tin_last}]
set_input_delay  {*}$outside -min $input_min  [get_ports {tin_data[*] tin_flags[*] tin_valid tin_last}]
set_output_delay {*}$outside -max $output_max [get_ports tin_ready]
set_output_delay {*}$outside -min $output_min [get_ports tin_ready]

# Tile output
set_output_delay {*}$outside -max $tile_output_max [get_ports {tout_data[*] tout_valid tout_last}]
set_output_delay {*}$outside -min $output_min      [get_ports {tout_data[*] tout_valid tout_last}]
set_input_delay  {*}$outside -max $input_max  [get_ports tout_ready]
set_input_delay  {*}$outside -min $input_min  [get_ports tout_ready]

# Range-FFT stream
set_input_delay  {*}$outside -max $input_max  [get_ports {rf_data[*] rf_valid rf_frame_start rf_record_start}]
set_input_delay  {*}$outside -min $input_min  [get_ports {rf_data[*] rf_valid rf_frame_start rf_record_start}]

# Flag chain
set_input_delay  {*}$outside -max $input_max  [get_ports {chain_head chain_in_valid chain_in_first chain_in_flags[*]}]
set_input_delay  {*}$outside -min $input_min  [get_ports {chain_head chain_in_valid chain_in_first chain_in_flags[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {chain_out_valid chain_out_first chain_out_flags[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {chain_out_valid chain_out_first chain_out_flags[*]}]

# Configuration
set_input_delay  {*}$outside -max $input_max  [get_ports {cfg_segments[*] cfg_records[*] cfg_threshold[*]}]
set_input_delay  {*}$outside -min $input_min  [get_ports {cfg_segments[*] cfg_records[*] cfg_threshold[*]}]

# Reset
set_input_delay  {*}$outside -max $reset_input_max [get_ports rst_n]
set_input_delay  {*}$outside -min $reset_input_min [get_ports rst_n]

# Scan inputs
set_input_delay  {*}$outside -max $reset_input_max [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min $scan_input_min  [get_ports {scan_en scan_in[*]}]

# Scan outputs
set_output_delay {*}$outside -max $scan_output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $scan_output_min [get_ports {scan_out[*]}]
