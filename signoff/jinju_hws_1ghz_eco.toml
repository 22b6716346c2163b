# ----------------------------------------------------------------------
# jinju_hws_1ghz_eco.toml  Sign-off configuration of the hot-spot ECO
# ----------------------------------------------------------------------
# The ECO adds supply metal to the frozen routed database. The limits are
# the frozen design's, with a tighter drop bar. Modes, ports, SRAMs,
# scan, crossings, structure and power are copies of the sections of
# signoff/jinju_hws_1ghz.toml and must follow them.

include = "signoff/jinju_hws_1ghz_eco.limits.toml"
design  = "design.json"

# eco_dir holds the ECO's results and flow_dir the frozen design's.
[vars]
eco_dir  = "build/eco"
flow_dir = "build/flow"

[files]
synth = "$flow_dir/synth/jinju_hws.v"
def   = "$eco_dir/jinju_hws_eco.def"
gds   = "$eco_dir/jinju_hws_eco.gds"

# ======================================================================
# Extra testbench
# ======================================================================
# Directed runs of the same top for stops with fetches waiting for a
# packet slot, the re-check compare and releases off the watch list.
[[extra_bench]]
top       = "jinju_hws_extra_tb"
files     = ["tb/extra/jinju_hws_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=stop_error", "+test=stop_disable", "+test=stop_queues", "+test=compare", "+test=watch",
             "+test=recheck"]

# The ECO's own drop bar is the worst drop of the frozen design's map,
# rounded up (Block specification, Section 12): metal added by the ECO
# may not raise any node above it. The 1.0 GHz frozen map of run 20 has
# its worst node at 0.922% (VDD). The locked limits set ir_drop_pct, and
# the command refuses a second value for it even under [limits], so the
# tighter bar is a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max    = 0.93

# ======================================================================
# Frozen design
# ======================================================================
# Metal only: no cell, pin or signal wire may change, and M1 to M4 stay
# as routed.
[frozen]
start  = "$flow_dir/jinju_hws_final.def"
keep   = ["ports", "logic", "netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4"]
reason = "hot-spot ECO on the routed database: supply straps and vias on M5 to M9 only"

# ======================================================================
# Modes
# ======================================================================
# The scan ports are constrained in a file of their own, read after each
# mode's file.
[[mode]]
name = "func"
sdc  = ["constraints/jinju_hws_func.sdc", "constraints/jinju_hws_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jinju_hws_shift.sdc", "constraints/jinju_hws_scan.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/jinju_hws_bist.sdc", "constraints/jinju_hws_scan.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/jinju_hws_capture.sdc", "constraints/jinju_hws_scan.sdc"]

# ======================================================================
# Ports beyond the locked budgets
# ======================================================================
# Every port is driven by a BUFx4 and loaded by 4 fF. The scan and BIST
# status ports follow the period of clk_core, which is the shift clock in
# shift mode. In shift and capture modes the functional ports keep their budgets.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "bist_*"
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "disp_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name      = "cmpl_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name      = "m_axi_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "db_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "ring_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ======================================================================
# SRAMs
# ======================================================================
# The kit's views, with the project's behavioural models. Power and IR
# read copies of the kit's Liberty without internal and leakage power,
# built by make macro-power-libs, and [power] adds 1.667 mW an instance,
# the 1.5 mW of the specification at 900 MHz scaled to 1.0 GHz.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sram_models/fakeregfile_64x64.v"]
lib   = { typical = "build/flow/macro_power/fakeregfile_64x64.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/sram_models/fakeram7_64x256.v"]
lib   = { typical = "build/flow/macro_power/fakeram7_64x256.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.v"]
lib   = { typical = "build/flow/macro_power/fakeram_256x64.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sram_models/fakeregfile_128x64.v"]
lib   = { typical = "build/flow/macro_power/fakeregfile_128x64.lib" }

# ======================================================================
# Scan
# ======================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after the first global placement"

# ======================================================================
# Crossings
# ======================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func", "bist"]
reason = "asynchronous resets, released through u_rst_core_sync and u_rst_ring_sync; rst_core_n also clears the port-edge reset flops u_disp_edge_reset, u_cmpl_edge_reset, u_axi_edge_reset and u_db_edge_reset, which are released safely because their D input, the core synchronizer's output, stays 0 for two edges after the release"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift", "capture"]
reason = "test_mode holds both synchronizer outputs and the port-edge reset outputs inactive in shift and capture; the raw resets reach only the clear pins of the synchronizers and of the port-edge reset flops u_disp_edge_reset, u_cmpl_edge_reset, u_axi_edge_reset and u_db_edge_reset, which are released safely because their D input, the core synchronizer's output, stays 0 for two edges after the release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_ring.request*"]
reason = "ring request toggle into u_cfg_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_regs.ack_out*"]
reason = "core echo of the request toggle into u_cfg_ring.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_core_sync.*"]
reason = "core reset state into u_cfg_ring.u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_ring.frame_write*", "u_cfg_ring.frame_address*", "u_cfg_ring.frame_data*"]
reason = "held while the request toggle differs from the echo, and taken by the core only after u_req_sync shows the new toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.ack_data_out*", "u_cfg_regs.ack_error_out*"]
reason = "held from the echo's flip until the next access ends, and taken by the ring node only after u_ack_sync shows the flip"

[[crossing]]
scheme = "static"
from   = ["test_mode", "bist_mode"]
reason = "set by the tester before a test and held for its whole length"

# ======================================================================
# Structure
# ======================================================================
# The lockup latches join a chain's clk_ring flops to its clk_core flops.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches between the clk_ring and clk_core parts of a chain, active only in shift"

# The AXI4 manager makes two kinds of transfer only, with fixed burst
# fields (Interface specification, Section 3.6), and reads whole 64-byte
# packets.
[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
          "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arid",
          "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awid", "m_axi_wlast"]
reason = "packet reads are 64-byte aligned four-beat INCR bursts of 16 bytes, fence writes single 8-byte INCR beats, both with ID 0"

# Reserved fields of the doorbell and completion words are ignored.
[[allow]]
what   = "unread_input"
names  = ["db_data[6]", "db_data[7]", "db_data[8]", "db_data[9]", "db_data[10]", "db_data[11]", "db_data[12]",
          "db_data[13]", "db_data[14]", "db_data[15]",
          "db_data[29]", "db_data[30]", "db_data[31]", "db_data[32]", "db_data[33]", "db_data[34]", "db_data[35]",
          "db_data[36]", "db_data[37]", "db_data[38]", "db_data[39]", "db_data[40]", "db_data[41]", "db_data[42]",
          "db_data[43]", "db_data[44]", "db_data[45]", "db_data[46]", "db_data[47]", "db_data[48]", "db_data[49]",
          "db_data[50]", "db_data[51]", "db_data[52]", "db_data[53]", "db_data[54]", "db_data[55]", "db_data[56]",
          "db_data[57]", "db_data[58]", "db_data[59]", "db_data[60]", "db_data[61]", "db_data[62]", "db_data[63]",
          "cmpl_data[14]", "cmpl_data[15]", "cmpl_data[16]", "cmpl_data[17]", "cmpl_data[18]", "cmpl_data[19]",
          "cmpl_data[20]", "cmpl_data[21]", "cmpl_data[22]", "cmpl_data[23]", "cmpl_data[24]", "cmpl_data[25]",
          "cmpl_data[26]", "cmpl_data[27]", "cmpl_data[28]", "cmpl_data[29]", "cmpl_data[30]", "cmpl_data[31]"]
reason = "reserved bits of the doorbell word (only the queue in 5:0 and the write index in 28:16 are read) and of the completion word (13:0 carry the slot and core)"

# ======================================================================
# Power
# ======================================================================
# Bumps on a 50 um grid over the die, VDD and VSS alternating, each pad
# wholly on the die, the origin chosen so that no SRAM or clock root sits
# at a rail's farthest point (Block specification, Section 8). One feed point on each M9 strap
# under a bump's 20 um pad, written by flow/bump_sources.tcl for the
# current outline. The power virus's steady state alone gives the
# activity: the window runs between the two times that the workload run
# prints.
[power]
mode     = "func"
workload = "test=workload,period_ns=1.000"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
macro_mw = { fakeregfile_64x64 = 1.667, fakeram7_64x256 = 1.667, fakeram_256x64 = 1.667, fakeregfile_128x64 = 1.667 }
sources.VDD = [
    ["M9", 29.820, 36.000],
    ["M9", 24.820, 36.000],
    ["M9", 19.820, 36.000],
    ["M9", 14.820, 36.000],
    ["M9", 79.820, 86.000],
    ["M9", 74.820, 86.000],
    ["M9", 69.820, 86.000],
    ["M9", 64.820, 86.000],
    ["M9", 129.820, 36.000],
    ["M9", 124.820, 36.000],
    ["M9", 119.820, 36.000],
    ["M9", 114.820, 36.000],
    ["M9", 179.820, 86.000],
    ["M9", 174.820, 86.000],
    ["M9", 169.820, 86.000],
    ["M9", 164.820, 86.000],
    ["M9", 229.820, 36.000],
    ["M9", 224.820, 36.000],
    ["M9", 219.820, 36.000],
    ["M9", 214.820, 36.000]
]
sources.VSS = [
    ["M9", 32.320, 86.000],
    ["M9", 27.320, 86.000],
    ["M9", 22.320, 86.000],
    ["M9", 17.320, 86.000],
    ["M9", 82.320, 36.000],
    ["M9", 77.320, 36.000],
    ["M9", 72.320, 36.000],
    ["M9", 67.320, 36.000],
    ["M9", 132.320, 86.000],
    ["M9", 127.320, 86.000],
    ["M9", 122.320, 86.000],
    ["M9", 117.320, 86.000],
    ["M9", 182.320, 36.000],
    ["M9", 177.320, 36.000],
    ["M9", 172.320, 36.000],
    ["M9", 167.320, 36.000],
    ["M9", 232.320, 86.000],
    ["M9", 227.320, 86.000],
    ["M9", 222.320, 86.000],
    ["M9", 217.320, 86.000]
]
