# ----------------------------------------------------------------------
# jinju_hws_crossing.sdc  Bounds between clk_core and clk_ring
# ----------------------------------------------------------------------

# ======================================================================
# Ring handshake
# ======================================================================
# The two clocks are asynchronous in functional and BIST modes. Request,
# acknowledge and held data are bounded to one core period, so the held
# word has settled before the synchronized request enables its capture.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_ring]

# No edge of one clock has a fixed relation to an edge of the other, so
# the crossing has no hold check.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
