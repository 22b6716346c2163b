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
# Both resets are asserted asynchronously. They clear the two stages of
# their synchronizers, and rst_core_n also clears the four port-edge reset
# flops (u_disp_edge_reset, u_cmpl_edge_reset, u_axi_edge_reset and
# u_db_edge_reset). The bound keeps the raw reset short at those pins.
# Removal is not checked at these eight clear pins alone. Each synchronizer
# releases its own stages, and each port-edge flop loads the core
# synchronizer's output, which stays low for two edges after the release,
# so the flop holds 0 whichever edge the release meets.
set_max_delay -ignore_clock_latency 400 -from [get_ports {rst_core_n rst_ring_n}]

set reset_clear_pins [get_pins -quiet {u_rst_core_sync.*_stage*/RESETN u_rst_ring_sync.*_stage*/RESETN
                                       u_*_edge_reset.edge_stage*/RESETN}]
if {[llength $reset_clear_pins] == 8} {
    # no removal check at the synchronizer and port-edge clear pins
    set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}] -to $reset_clear_pins
}
