# rse_tile: the tile top level's limits, from the tile specification
kind = "block"
kit = "asap7"
cells = 32000                   # ceiling: twice the top's own estimate of 16,000 cells

# core clock 1.0 GHz, the DDR5-8000 grade (it meets the 900 MHz of DDR5-7200 too); setup uncertainty 33 ps, hold 8 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

# AHB-Lite fabric clock 300 MHz, asynchronous; setup uncertainty 100 ps, hold 8 ps
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.100]

# scan shift 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# AXI4 read, near neighbor: 390 ps outside
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan commands: 610 ps outside
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# results: 555 ps outside
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite on the fabric clock: 1.5 ns outside
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# top routes signals up to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the tile's 3% static drop per rail: 2% at the top, 1% inside the walker
[limits]
ir_drop_pct = 2.0

# the tile retires a node visit every two cycles at one line per cycle
[[goal]]
figure = "bench_cycles_per_visit"
max = 2.0

# outline at RTL freeze: three walker sides, two channels of at most 12 um and
# 6 um edges each way, 432.0 x 432.3 um as the bounding box of the L
[[goal]]
figure = "die_area_um2"
max = 186800
