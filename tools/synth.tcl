# ============================================================================
# synth.tcl  Synthesis of one level to a flat netlist
# ============================================================================
# Run as: gatesyn tools/synth.tcl  (settings come from the environment, set
# by the synthesize recipe of tools/tools.mk)

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first: the first file sets the time unit (ps).
read_liberty {*}$::env(LIBS_SS)
read_liberty {*}$::env(MACRO_LIBS)
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Design rules and register policy
# ----------------------------------------------------------------------------
# Registers are kept one to one with the RTL before the design is linked, so
# that the check of the RTL against the netlist can pair every register. Flops
# keep the polarity of the RTL for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
foreach parameter $::env(SYNTH_PARAMS) {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/synth_stages

write_netlist $out_dir/1_synth.v

report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_design_area      > $out_dir/reports/synth_area.txt
report_checks -path_count 20 > $out_dir/reports/synth_timing.txt
report_wns              > $out_dir/reports/synth_wns.txt
