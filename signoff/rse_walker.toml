include = "signoff/rse_walker.limits.toml"
design = "designs/rse_walker.json"

[files]
synth = "build/rse_walker/synth.v"
def = "build/rse_walker/final.def"
gds = "build/rse_walker/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rse_walker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_walker_shift.sdc"]

# Port budgets, derived in the constraints from a top-side flop in the channel beside each pin. The command
# data and line beats come from the hub's registers across the tile instead. Scan ports run straight from the
# tile's pins, so they get the tile's budget plus a route across it.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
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
input_ns = [0.0, 0.725]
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

# The monitors of the credit bound and of the pick's round robin are bound
# into the walker's pipeline and scheduler, so they run as a bench of their
# own, with every run of the walker's bench. The mutant check builds a
# flattened walker, in which the binds find no module, so there the monitors
# do not run and this bench judges the ports alone.
[[extra_bench]]
top = "rse_walker_tb"
files = ["build/bench/tb/models/ICGx1_ASAP7_75t_R.sv", "build/bench/tb/rse_tb_case.sv", "build/bench/tb/rse_tb_line_store.sv", "build/bench/tb/rse_walker_tb.sv", "eco/tb/rse_tb_credit_bound.sv", "eco/tb/rse_tb_pick_order.sv"]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_en is 0 in func mode"
