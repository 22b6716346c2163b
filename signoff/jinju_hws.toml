# ----------------------------------------------------------------------
# jinju_hws.toml  Sign-off configuration of the jinju_hws block
# ----------------------------------------------------------------------
# The specification's limits stand in the locked file; this one follows
# the implementation.

include = "signoff/jinju_hws.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/jinju_hws.v"
def   = "build/flow/jinju_hws_final.def"
gds   = "build/flow/jinju_hws.gds"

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

# ======================================================================
# Ports beyond the locked budgets
# ======================================================================
# Every port is driven by a BUFx4 and loaded by 4 fF. The scan and BIST
# status ports follow the period of clk_core, which is the shift clock in
# shift mode. In shift mode the functional ports keep their budgets.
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
modes     = ["shift"]
input_ns  = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name      = "cmpl_*"
modes     = ["shift"]
input_ns  = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "db_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ======================================================================
# SRAMs
# ======================================================================
# The kit's views, with the project's behavioural models. Power and IR
# read copies of the kit's Liberty without internal and leakage power,
# built by make macro-power-libs, and [power] adds 1.5 mW an instance.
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
reason = "asynchronous resets, released through u_rst_core_sync and u_rst_ring_sync"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "test_mode holds both synchronizer outputs inactive in shift, and the raw resets reach only the synchronizers' clear pins"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_ring.request*"]
reason = "ring request into u_cfg_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_regs.ack_out*"]
reason = "core acknowledge into u_cfg_ring.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_core_sync.*"]
reason = "core reset state into u_cfg_ring.u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_ring.frame_write*", "u_cfg_ring.frame_address*", "u_cfg_ring.frame_data*"]
reason = "held while the request is high, and taken by the core only after u_req_sync shows it"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.ack_data_out*", "u_cfg_regs.ack_error_out*"]
reason = "held while the acknowledge is high, and taken by the ring node only after u_ack_sync shows it"

[[crossing]]
scheme = "static"
from   = ["test_mode", "bist_mode"]
reason = "set by the tester before a test and held for its whole length"

# ======================================================================
# Power
# ======================================================================
# Bumps on a 50 um grid over the die, VDD and VSS alternating, the first
# 25 um in from the lower left corner. One feed point on each M9 strap
# under a bump's 20 um pad, written by flow/bump_sources.tcl for the
# current outline. The power virus's steady state alone gives the
# activity: the window runs between the two times that the workload run
# prints.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
macro_mw = { fakeregfile_64x64 = 1.5, fakeram7_64x256 = 1.5, fakeram_256x64 = 1.5, fakeregfile_128x64 = 1.5 }
sources.VDD = [
    ["M9", 32.660, 25.000],
    ["M9", 27.660, 25.000],
    ["M9", 22.660, 25.000],
    ["M9", 17.660, 25.000],
    ["M9", 32.660, 122.359],
    ["M9", 27.660, 122.359],
    ["M9", 22.660, 122.359],
    ["M9", 17.660, 122.359],
    ["M9", 82.660, 75.000],
    ["M9", 77.660, 75.000],
    ["M9", 72.660, 75.000],
    ["M9", 67.660, 75.000],
    ["M9", 132.660, 25.000],
    ["M9", 127.660, 25.000],
    ["M9", 122.660, 25.000],
    ["M9", 117.660, 25.000],
    ["M9", 132.660, 122.359],
    ["M9", 127.660, 122.359],
    ["M9", 122.660, 122.359],
    ["M9", 117.660, 122.359],
    ["M9", 182.660, 75.000],
    ["M9", 177.660, 75.000],
    ["M9", 172.660, 75.000],
    ["M9", 167.660, 75.000],
    ["M9", 232.660, 25.000],
    ["M9", 227.660, 25.000],
    ["M9", 222.660, 25.000],
    ["M9", 217.660, 25.000],
    ["M9", 232.660, 122.359],
    ["M9", 227.660, 122.359],
    ["M9", 222.660, 122.359],
    ["M9", 217.660, 122.359]
]
sources.VSS = [
    ["M9", 30.160, 75.000],
    ["M9", 25.160, 75.000],
    ["M9", 20.160, 75.000],
    ["M9", 15.160, 75.000],
    ["M9", 80.160, 25.000],
    ["M9", 75.160, 25.000],
    ["M9", 70.160, 25.000],
    ["M9", 65.160, 25.000],
    ["M9", 80.160, 122.359],
    ["M9", 75.160, 122.359],
    ["M9", 70.160, 122.359],
    ["M9", 65.160, 122.359],
    ["M9", 130.160, 75.000],
    ["M9", 125.160, 75.000],
    ["M9", 120.160, 75.000],
    ["M9", 115.160, 75.000],
    ["M9", 180.160, 25.000],
    ["M9", 175.160, 25.000],
    ["M9", 170.160, 25.000],
    ["M9", 165.160, 25.000],
    ["M9", 180.160, 122.359],
    ["M9", 175.160, 122.359],
    ["M9", 170.160, 122.359],
    ["M9", 165.160, 122.359],
    ["M9", 230.160, 75.000],
    ["M9", 225.160, 75.000],
    ["M9", 220.160, 75.000],
    ["M9", 215.160, 75.000]
]
