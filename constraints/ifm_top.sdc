# ============================================================================
# ifm_top.sdc  Top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period  800 [get_ports clk]
create_clock -name reg_clk -period 8000 [get_ports reg_clk]

# Scan is off in this mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ifm_top_common.sdc]
