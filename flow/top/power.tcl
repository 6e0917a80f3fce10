# ============================================================================
# power.tcl  Top supply grid, partition and memory connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -pins {M9}
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
# M5 and M6 at half the pitch of M7. At 10.8 um the rows at the top of the
# band, under the partitions, hung on 8 um of thin M5 and dropped 2.3%.
add_pdn_stripe -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 2.0
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 2.0
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.160 -pitch 10.80 -offset 4.0
add_pdn_stripe -layer M8 -width 1.600 -spacing 1.100 -pitch 5.40  -offset 4.0
add_pdn_stripe -layer M9 -width 1.600 -spacing 1.100 -pitch 5.40  -offset 4.0

# The default via arrays above M6 break the kit's cut spacing, so the M6 to
# M7 and M8 to M9 arrays take a wider cut pitch
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# M8 straps of their own over the partitions, joined by via stacks to the
# partitions' M5 straps and by the core grid to M9. The partition grid owns
# M5 to M8 over its instances, so the core grid's M6 and M7 straps stay in
# the band and the channels.
# The partitions' M5 straps are 0.12 um wide, so the via stacks stand every
# 5.4 um along them, under M9 straps at the same pitch. With M8 and M9 at
# 21.6 um the VSS drop at u_lane1 was 3.69%, and 1.64% with M9 at 10.8 um,
# against the top's share of 1.5%.
define_pdn_grid -name partitions -macro -cells ifm_lane
add_pdn_stripe -layer M8 -width 1.600 -spacing 1.100 -pitch 5.40 -offset 4.0
add_pdn_connect -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Flag memories
# ----------------------------------------------------------------------------

define_pdn_grid -name flag_memories -macro -cells fakeram7_128x64 -halo {0.5 0.5}
add_pdn_stripe -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -layers {M4 M5}
add_pdn_connect -layers {M5 M6}

pdngen
global_connect
