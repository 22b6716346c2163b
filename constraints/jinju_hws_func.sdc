# ----------------------------------------------------------------------
# jinju_hws_func.sdc  Functional mode
# ----------------------------------------------------------------------
# Read from the project root.

# ======================================================================
# Clocks
# ======================================================================
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]

# ======================================================================
# Mode
# ======================================================================
# The tester holds the test inputs low for the whole functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# BIST is off in functional mode.
set_case_analysis 0 [get_ports bist_mode]

# ======================================================================
# Ports, derates and crossings
# ======================================================================
source constraints/jinju_hws_drivers.sdc
source constraints/jinju_hws_common.sdc
source constraints/jinju_hws_crossing.sdc

# scan_out is read by the tester only in shift mode, where it is timed
# against the shift clock.
set_false_path -to [get_ports scan_out*]
