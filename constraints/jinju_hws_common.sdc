# ----------------------------------------------------------------------
# jinju_hws_common.sdc  Loads, budgets and derates shared by modes
# ----------------------------------------------------------------------
# Units are the kit's: ps and fF. The mode file that sources this one has
# already created the clocks and set its case analysis.

# ======================================================================
# Clock uncertainty
# ======================================================================
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ======================================================================
# Loads
# ======================================================================
set_load 4 [all_outputs]

# ======================================================================
# Derates
# ======================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views have typical timing only, so they carry 10% instead of 5%.
foreach master {fakeregfile_64x64 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
}

# ======================================================================
# Port budgets against the mean clock arrival
# ======================================================================
source /opt/signoff/sdc.tcl

proc hws_budget {clock pattern delay} {
    set outside [at_mean_arrival $clock]
    set inputs  [get_ports -quiet -filter "direction == input"  $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $delay $inputs
        set_input_delay  {*}$outside -min 0      $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0      $outputs
    }
}

# clk_core: doorbell, AXI4 manager, dispatch, completion
hws_budget clk_core db_*    445
hws_budget clk_core m_axi_* 500
hws_budget clk_core disp_*  720
hws_budget clk_core cmpl_*  720

# clk_core: BIST status, read by the tester once bist_done is high
hws_budget clk_core {bist_done bist_fail} [expr {0.4 * [get_property [get_clocks clk_core] period]}]

# clk_ring: configuration ring
hws_budget clk_ring ring_*  2500

# ======================================================================
# Asynchronous resets
# ======================================================================
# Both resets are asserted asynchronously and reach only the clear pins of
# their synchronizers. The bound keeps the raw reset short at those pins,
# and removal is not checked because the synchronizer releases it.
set_max_delay -ignore_clock_latency 400 -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
