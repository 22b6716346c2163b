# ----------------------------------------------------------------------
# jinju_hws_unit.sdc  One core-clock unit synthesized alone
# ----------------------------------------------------------------------
# Only for the size breakdown of a unit. Its ports are registered or
# internal at the top, so they take no delay here.

create_clock -name clk_core -period 1000 [get_ports clk]

set unit_inputs [remove_from_collection [all_inputs] [get_ports clk]]
set_input_delay  0 -clock clk_core $unit_inputs
set_output_delay 0 -clock clk_core [all_outputs]
