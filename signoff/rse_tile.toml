include = "signoff/rse_tile.limits.toml"
design = "design.json"

[vars]
walker = "build/rse_walker"

[files]
synth = "build/rse_tile/synth.v"
def = "build/rse_tile/final.def"
gds = "build/rse_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rse_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_tile_shift.sdc"]

# Scan ports run from the chip's test pins straight to the walkers. The walker's scan budgets are these plus
# a route across the tile.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shift mode keeps the func budgets of the other interfaces.
[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks and asynchronous resets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# walker partition, from its own flow
[[macro]]
name = "rse_walker"
lef = "$walker/rse_walker.lef"
gds = "$walker/final.gds"
lib = { slow = "$walker/rse_walker_slow.lib", typical = "$walker/rse_walker_typical.lib", fast = "$walker/rse_walker_fast.lib" }

# The kit's model ORs the two writes of a cycle, so we simulate our own.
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

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one 64-byte INCR beat, so these AXI fields are fixed"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter a two-flop synchronizer of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "hrst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizers' first stages take the chain through their scan muxes, and the resets are held high"

# AHB access between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.access_request*", "u_regs.access_ack*"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_sync.stage2*", "u_reset.u_bus_sync.stage2*"]
reason = "each domain's synchronized reset is seen by the other through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.access_word*", "u_ahb.access_write*", "u_ahb.u_wdata.q*", "u_regs.u_rdata.q*"]
reason = "address, write data and read data are held while the synchronized request or acknowledge selects them"

# coverage
[[coverage.exclude]]
module = "rse_ahb_slave"
text = ["default: begin"]
reason = "the transfer state holds one of its six named codes from reset on, so the default arm of its case never runs"
