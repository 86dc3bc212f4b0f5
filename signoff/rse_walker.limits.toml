# rse_walker: the walker partition's limits, from the tile specification
kind = "block"
kit = "asap7"
cells = 52000                   # ceiling: twice the walker's estimate of 26,000 cells

# core clock 1.0 GHz, the DDR5-8000 grade (it meets the 900 MHz of DDR5-7200 too); setup uncertainty 33 ps, hold 8 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

# scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# partitions route on M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# the tile's 3% static drop per rail: 1% inside the walker, 2% at the top
[limits]
ir_drop_pct = 1.0

# SRAM power for the drop analysis
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_64x256 = 3.0 }

# one walker retires a node visit every 16 cycles
[[goal]]
figure = "bench_cycles_per_visit"
max = 16.0

# outline at RTL freeze: 52% utilization gives 131.976 x 132.030 um
[[goal]]
figure = "die_area_um2"
max = 17430
