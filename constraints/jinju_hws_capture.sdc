# ----------------------------------------------------------------------
# jinju_hws_capture.sdc  Scan capture at 100 MHz
# ----------------------------------------------------------------------
# Read from the project root.

# ======================================================================
# Clocks
# ======================================================================
# The tester gives the capture edge on both clock pins at once, as in
# shift, so paths between clk_ring and clk_core registers are timed
# like any other path.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# ======================================================================
# Mode
# ======================================================================
# test_mode is held high for the whole scan test.
set_case_analysis 1 [get_ports test_mode]
# The scan enable is low for the capture edge, so the flops load their
# functional inputs and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The tester holds bist_mode low during scan.
set_case_analysis 0 [get_ports bist_mode]

# ======================================================================
# Ports and derates
# ======================================================================
source constraints/jinju_hws_drivers.sdc
source constraints/jinju_hws_common.sdc

# scan_out is read by the tester only in shift mode, where it is timed
# against the shift clock.
set_false_path -to [get_ports scan_out*]
