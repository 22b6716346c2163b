# ----------------------------------------------------------------------
# jinju_hws_scan.sdc  Scan ports against the shift clock
# ----------------------------------------------------------------------
# Read after the mode file. clk_core is the shift clock in shift mode and
# the functional clock elsewhere, so the budgets follow its period.

set shift_period [get_property [get_clocks clk_core] period]
set scan_clock   [at_mean_arrival clk_core]

# ======================================================================
# Scan inputs
# ======================================================================
set_input_delay  {*}$scan_clock -max [expr {0.4 * $shift_period}] [get_ports {scan_in* scan_en}]
set_input_delay  {*}$scan_clock -min 0                            [get_ports {scan_in* scan_en}]

# ======================================================================
# Scan outputs
# ======================================================================
set_output_delay {*}$scan_clock -max [expr {0.4 * $shift_period}] [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0                            [get_ports scan_out*]
