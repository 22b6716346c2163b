# Jinju-HWS 1.0 GHz speed grade after the hot-spot ECO: sign-off limits, from the block's specification

kind  = "block"
kit   = "asap7"
cells = 100000                      # twice the 50,000-instance estimate

[limits]
ir_drop_pct = 2.4                   # 3% per rail at 1.25 times the power-virus power

[routing]
top_layer        = "M7"             # signals M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

# Clocks by mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func", "bist"]
period_ns      = 1.000              # 1.0 GHz, an eighth of an 8.0 Gb/s HBM3E pin rate
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func", "bist"]
period_ns      = 5.0                # 200 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["capture"]
period_ns      = 10.0               # scan capture at the tester's 100 MHz, both clocks on the same edges
uncertainty_ns = [0.008, 0.033]

# Port budgets by interface: the external delays are wire and fabric time, so they stay in ns
[[timing.port]]
name      = "disp_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name      = "cmpl_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name      = "m_axi_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "db_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "ring_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Throughput and fence release, from the testbench's FIGURE lines
[[goal]]
figure = "bench_dispatch_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_completion_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_max_fence_release_cycles"
max    = 12

# The chip's slot for the block: release 1.0's outline of 252.18 x 126.09 um
[[goal]]
figure = "die_area_um2"
max    = 31797.4

# Core-domain clock skew, the specification's 80 ps
[[goal]]
figure = "clock_skew_ns"
max    = 0.080
