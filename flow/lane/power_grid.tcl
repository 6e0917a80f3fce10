# ============================================================================
# power_grid.tcl  Lane supply rails, straps and bank connections
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, vertical straps on M5 over the whole partition. The M5
# straps are the supply pins, joined by via stacks from the top's grid.
define_pdn_grid -name lane -voltage_domains CORE -pins M5

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# The banks bring VDD and VSS as full-width M4 bars. The core straps cross
# them on M5 and are joined to every bar.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
