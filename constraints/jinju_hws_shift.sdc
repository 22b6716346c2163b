# ----------------------------------------------------------------------
# jinju_hws_shift.sdc  Scan shift at 100 MHz
# ----------------------------------------------------------------------
# Read from the project root.

# ======================================================================
# Clocks
# ======================================================================
# The tester drives both clock pins at 100 MHz on the same edges, so the
# two clocks are timed together and chains cross between them through
# lockup latches.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# ======================================================================
# Mode
# ======================================================================
# test_mode is held high for the whole scan test.
set_case_analysis 1 [get_ports test_mode]
# Shift mode keeps the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# The tester holds bist_mode low during scan.
set_case_analysis 0 [get_ports bist_mode]

# ======================================================================
# Ports and derates
# ======================================================================
source constraints/jinju_hws_drivers.sdc
source constraints/jinju_hws_common.sdc
