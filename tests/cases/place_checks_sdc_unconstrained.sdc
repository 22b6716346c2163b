# ----------------------------------------------------------------------
# place_checks_sdc_unconstrained.sdc  Clocks without port budgets
# ----------------------------------------------------------------------
# expect: FLW-0912
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_mode]
