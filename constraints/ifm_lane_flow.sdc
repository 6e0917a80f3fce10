# ============================================================================
# ifm_lane_flow.sdc  Lane constraints read by the layout flow
# ============================================================================
# The flow times both modes at once. scan_en is left free, so shift paths get
# hold repair together with the functional ones.

source constraints/ifm_lane.sdc

unset_case_analysis [get_ports scan_en]

# scan_en switches only between shift and capture, with at least ten
# functional cycles of settling that the tester gives it. Its setup is checked
# against that, which spares a 7,800-load tree from settling within one cycle.
# Hold stays at the launch edge. Sign-off holds scan_en constant in each mode
# and does not read this file.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold   9 -from [get_ports scan_en]
