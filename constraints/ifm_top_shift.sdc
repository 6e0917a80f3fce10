# ============================================================================
# ifm_top_shift.sdc  Top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Scan shift holds scan_en high
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ifm_top_common.sdc]
