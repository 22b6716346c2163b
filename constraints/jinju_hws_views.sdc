# ----------------------------------------------------------------------
# jinju_hws_views.sdc  Functional mode for the block's timing models
# ----------------------------------------------------------------------
# Read from the project root, on the routed block only. The clocks, case
# analysis, budgets and exceptions are those of the functional mode.
# The ports carry no driving cell, because the timing model would count
# that cell into every arc and the top adds its own driver.

# ======================================================================
# Clocks
# ======================================================================
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]

# The views are written from the routed block, so the budgets count from
# the built tree.
set ::clock_tree_built 1

# ======================================================================
# Mode
# ======================================================================
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

# ======================================================================
# Loads, budgets, derates and crossings
# ======================================================================
source constraints/jinju_hws_common.sdc
source constraints/jinju_hws_crossing.sdc

set_false_path -to [get_ports scan_out*]

source constraints/jinju_hws_scan.sdc
