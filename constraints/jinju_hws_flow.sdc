# ----------------------------------------------------------------------
# jinju_hws_flow.sdc  Synthesis and layout: all modes at once
# ----------------------------------------------------------------------
# Read from the project root. Functional timing with scan_en left free, so
# that repair also covers the shift paths and builds the scan_en tree.

# ======================================================================
# Clocks
# ======================================================================
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]

# ======================================================================
# Mode
# ======================================================================
# The tester holds test_mode low outside scan test.
set_case_analysis 0 [get_ports test_mode]
# BIST is started from bist_mode only outside functional operation, and
# the controller registers it before use.
set_case_analysis 0 [get_ports bist_mode]

# ======================================================================
# Ports, derates and crossings
# ======================================================================
source constraints/jinju_hws_drivers.sdc
source constraints/jinju_hws_common.sdc
source constraints/jinju_hws_crossing.sdc
source constraints/jinju_hws_scan.sdc

# ======================================================================
# Hold between the clocks in scan shift
# ======================================================================
# The tester clocks both domains on the same edges in shift mode, where
# the crossing registers hold against each other at their D pins. Repair
# must pad those paths, so the flow times the hold that the functional
# crossing file cuts.
unset_path_exceptions -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
