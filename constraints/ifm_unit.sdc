# ============================================================================
# ifm_unit.sdc  Clock for sizing one lane unit alone
# ============================================================================
# Units: ps. A unit synthesized alone sees its ports as registered
# neighbours, a third of the period away.

create_clock -name clk -period 800 [get_ports clk]

set_input_delay  300 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 300 -clock clk [all_outputs]
