# Release 1.2: the walker with fair record credits, as an ECO on release 1.1's routed walker
include = "signoff/rse_walker.limits.toml"
name = "rse_walker_eco"
design = "designs/rse_walker_eco.json"

[files]
synth = "build/rse_walker_eco/synth.v"
def = "build/rse_walker_eco/final.def"
gds = "build/rse_walker_eco/final.gds"

# Release 1.1's routed walker. Every frozen cell keeps its place; the claim
# logic goes into free sites. Its flops are the only change to the clock
# tree: each hangs on a leaf of the frozen tree near it.
[frozen]
start = "build/rse_walker/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_pipe.u_claim.*"]
reason = "u_pipe.u_claim.* are the 71 flops of the claim logic, new sinks on leaves of the frozen clock tree"

# The ECO's own size: the claim logic as synthesis wrote it (554 cells) and
# the inverter that keeps one chain's polarity, with room for a few repair
# buffers. Nothing of release 1.1 is removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The monitors of the credit bound and of the pick's round robin are bound
# into the walker's pipeline and scheduler, so they run as a bench of their
# own, with every run of the walker's bench. The mutant check builds a
# flattened walker, in which the binds find no module, so there the monitors
# do not run and this bench judges the ports alone.
[[extra_bench]]
top = "rse_walker_tb"
files = ["build/eco/tb/models/ICGx1_ASAP7_75t_R.sv", "build/eco/tb/rse_tb_case.sv", "build/eco/tb/rse_tb_line_store.sv", "build/eco/tb/rse_walker_tb.sv", "eco/tb/rse_tb_credit_bound.sv", "eco/tb/rse_tb_pick_order.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +case=walker",
  "+test=small +case=small",
  "+test=small +case=medium",
  "+test=edges +case=edges",
  "+test=credit +case=small",
  "+test=reset +case=small +verilator+rand+reset+2 +verilator+seed+6",
  "+test=fair +case=eco/cases/fair +ctx_limit=6",
  "+test=fair +case=eco/cases/fair +ctx_limit=16",
  "+test=fair +case=eco/cases/fair +ctx_limit=32",
  "+test=claims +case=medium",
  "+test=records +case=eco/cases/records",
  "+test=batches +case=eco/cases/batches +ctx_limit=15",
]

[[mode]]
name = "func"
sdc = ["constraints/rse_walker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_walker_shift.sdc"]
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# The hub ports' entry stands ahead of "*", since a later one could only tighten that.
[[timing.port]]
name = ["cmd_data", "rs_ctx", "rs_err", "rs_data"]
input_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.13]
output_ns = [-0.04, 0.07]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# The kit's model ORs the two writes of a cycle, so the bench simulates its own.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# The kit ships only a stub of this one.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_en is 0 in func mode"
