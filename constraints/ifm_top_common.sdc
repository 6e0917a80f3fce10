# ============================================================================
# ifm_top_common.sdc  Top ports, derates and exceptions for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Uncertainty and derates
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The flag memories have a typical view only, so they get the banks' twice
# derate. Their setup and hold times both grow by it (50 ps of hold becomes
# 55 ps).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set outside_reg [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# clk: range-FFT stream
# ----------------------------------------------------------------------------

set rfft_inputs [get_ports {rfft_data[*] rfft_valid rfft_frame_start rfft_record_start}]
set_input_delay {*}$outside -max 400 $rfft_inputs
set_input_delay {*}$outside -min   0 $rfft_inputs

# ----------------------------------------------------------------------------
# clk: tile input
# ----------------------------------------------------------------------------

set tile_inputs [get_ports {tile_data[*] tile_valid tile_last tile_frame_start tile_bin[*]}]
set_input_delay  {*}$outside -max 360 $tile_inputs
set_input_delay  {*}$outside -min   0 $tile_inputs
set_output_delay {*}$outside -max 325 [get_ports tile_ready]
set_output_delay {*}$outside -min   0 [get_ports tile_ready]

# ----------------------------------------------------------------------------
# clk: repaired output
# ----------------------------------------------------------------------------

set rep_outputs [get_ports {rep_data[*] rep_valid rep_last rep_bin[*]}]
set_input_delay  {*}$outside -max 360 [get_ports rep_ready]
set_input_delay  {*}$outside -min   0 [get_ports rep_ready]
set_output_delay {*}$outside -max 325 $rep_outputs
set_output_delay {*}$outside -min   0 $rep_outputs

# ----------------------------------------------------------------------------
# reg_clk: register port
# ----------------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$outside_reg -max 4000 $reg_inputs
set_input_delay  {*}$outside_reg -min    0 $reg_inputs
set_output_delay {*}$outside_reg -max 4000 $reg_outputs
set_output_delay {*}$outside_reg -min    0 $reg_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 18 shift on clk and chain 19 on reg_clk. The clk chains' ports
# take the tile ports' budgets in every mode, so no mode leaves them untimed.
set clk_chains       {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}
set scan_clk_inputs  [get_ports [lmap chain $clk_chains {string cat scan_in\[$chain\]}]]
set scan_clk_outputs [get_ports [lmap chain $clk_chains {string cat scan_out\[$chain\]}]]

set_input_delay  {*}$outside     -max  360 $scan_clk_inputs
set_input_delay  {*}$outside     -min    0 $scan_clk_inputs
set_output_delay {*}$outside     -max  325 $scan_clk_outputs
set_output_delay {*}$outside     -min    0 $scan_clk_outputs

set_input_delay  {*}$outside_reg -max 4000 [get_ports {scan_in[19]}]
set_input_delay  {*}$outside_reg -min    0 [get_ports {scan_in[19]}]
set_output_delay {*}$outside_reg -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$outside_reg -min    0 [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set_input_delay {*}$outside     0 [get_ports rst_n]
set_input_delay {*}$outside_reg 0 [get_ports reg_rst_n]

# rst_n and reg_rst_n reach only the first stage of their reset
# synchronizers, which exist because the pins are asynchronous. The wire is
# bounded to one core cycle and has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Register-port crossing
# ----------------------------------------------------------------------------

# The request and acknowledge levels cross through ifm_sync chains, and the
# address, data and read data beside them are held until the synchronized
# level is seen at least two destination cycles later. Every path between
# the clocks is bounded to one core cycle, and hold is not checked.
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
