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

# Static drop at the chip's bumps, one on each rail every 50 um both ways, each
# fed along 16 um of its M9 strap under the pad. The walkers count with their
# own sign-off power.
[power]
# bump feed points: written by make power-sources-rse_tile from the finish stage
sources.VDD = [["M9", 453.000, 17.889], ["M9", 453.000, 19.667], ["M9", 453.000, 21.444], ["M9", 453.000, 23.222], ["M9", 453.000, 25.000], ["M9", 453.000, 26.778], ["M9", 453.000, 28.556], ["M9", 453.000, 30.333], ["M9", 453.000, 32.111], ["M9", 453.000, 67.889], ["M9", 453.000, 69.667], ["M9", 453.000, 71.444], ["M9", 453.000, 73.222], ["M9", 453.000, 75.000], ["M9", 453.000, 76.778], ["M9", 453.000, 78.556], ["M9", 453.000, 80.333], ["M9", 453.000, 82.111], ["M9", 453.000, 117.889], ["M9", 453.000, 119.667], ["M9", 453.000, 121.444], ["M9", 453.000, 123.222], ["M9", 453.000, 125.000], ["M9", 453.000, 126.778], ["M9", 453.000, 128.556], ["M9", 453.000, 130.333], ["M9", 453.000, 132.111], ["M9", 453.000, 167.889], ["M9", 453.000, 169.667], ["M9", 453.000, 171.444], ["M9", 453.000, 173.222], ["M9", 453.000, 175.000], ["M9", 453.000, 176.778], ["M9", 453.000, 178.556], ["M9", 453.000, 180.333], ["M9", 453.000, 182.111], ["M9", 453.000, 217.889], ["M9", 453.000, 219.667], ["M9", 453.000, 221.444], ["M9", 453.000, 223.222], ["M9", 453.000, 225.000], ["M9", 453.000, 226.778], ["M9", 453.000, 228.556], ["M9", 453.000, 230.333], ["M9", 453.000, 232.111], ["M9", 453.000, 267.889], ["M9", 453.000, 269.667], ["M9", 453.000, 271.444], ["M9", 453.000, 273.222], ["M9", 453.000, 275.000], ["M9", 453.000, 276.778], ["M9", 453.000, 278.556], ["M9", 453.000, 280.333], ["M9", 453.000, 282.111], ["M9", 453.000, 317.889], ["M9", 453.000, 319.667], ["M9", 453.000, 321.444], ["M9", 453.000, 323.222], ["M9", 453.000, 325.000], ["M9", 453.000, 326.778], ["M9", 453.000, 328.556], ["M9", 453.000, 330.333], ["M9", 453.000, 332.111], ["M9", 403.000, 17.889], ["M9", 403.000, 19.667], ["M9", 403.000, 21.444], ["M9", 403.000, 23.222], ["M9", 403.000, 25.000], ["M9", 403.000, 26.778], ["M9", 403.000, 28.556], ["M9", 403.000, 30.333], ["M9", 403.000, 32.111], ["M9", 403.000, 67.889], ["M9", 403.000, 69.667], ["M9", 403.000, 71.444], ["M9", 403.000, 73.222], ["M9", 403.000, 75.000], ["M9", 403.000, 76.778], ["M9", 403.000, 78.556], ["M9", 403.000, 80.333], ["M9", 403.000, 82.111], ["M9", 403.000, 117.889], ["M9", 403.000, 119.667], ["M9", 403.000, 121.444], ["M9", 403.000, 123.222], ["M9", 403.000, 125.000], ["M9", 403.000, 126.778], ["M9", 403.000, 128.556], ["M9", 403.000, 130.333], ["M9", 403.000, 132.111], ["M9", 403.000, 167.889], ["M9", 403.000, 169.667], ["M9", 403.000, 171.444], ["M9", 403.000, 173.222], ["M9", 403.000, 175.000], ["M9", 403.000, 176.778], ["M9", 403.000, 178.556], ["M9", 403.000, 180.333], ["M9", 403.000, 182.111], ["M9", 403.000, 217.889], ["M9", 403.000, 219.667], ["M9", 403.000, 221.444], ["M9", 403.000, 223.222], ["M9", 403.000, 225.000], ["M9", 403.000, 226.778], ["M9", 403.000, 228.556], ["M9", 403.000, 230.333], ["M9", 403.000, 232.111], ["M9", 403.000, 267.889], ["M9", 403.000, 269.667], ["M9", 403.000, 271.444], ["M9", 403.000, 273.222], ["M9", 403.000, 275.000], ["M9", 403.000, 276.778], ["M9", 403.000, 278.556], ["M9", 403.000, 280.333], ["M9", 403.000, 282.111], ["M9", 403.000, 317.889], ["M9", 403.000, 319.667], ["M9", 403.000, 321.444], ["M9", 403.000, 323.222], ["M9", 403.000, 325.000], ["M9", 403.000, 326.778], ["M9", 403.000, 328.556], ["M9", 403.000, 330.333], ["M9", 403.000, 332.111], ["M9", 353.000, 17.889], ["M9", 353.000, 19.667], ["M9", 353.000, 21.444], ["M9", 353.000, 23.222], ["M9", 353.000, 25.000], ["M9", 353.000, 26.778], ["M9", 353.000, 28.556], ["M9", 353.000, 30.333], ["M9", 353.000, 32.111], ["M9", 353.000, 67.889], ["M9", 353.000, 69.667], ["M9", 353.000, 71.444], ["M9", 353.000, 73.222], ["M9", 353.000, 75.000], ["M9", 353.000, 76.778], ["M9", 353.000, 78.556], ["M9", 353.000, 80.333], ["M9", 353.000, 82.111], ["M9", 353.000, 117.889], ["M9", 353.000, 119.667], ["M9", 353.000, 121.444], ["M9", 353.000, 123.222], ["M9", 353.000, 125.000], ["M9", 353.000, 126.778], ["M9", 353.000, 128.556], ["M9", 353.000, 130.333], ["M9", 353.000, 132.111], ["M9", 353.000, 167.889], ["M9", 353.000, 169.667], ["M9", 353.000, 171.444], ["M9", 353.000, 173.222], ["M9", 353.000, 175.000], ["M9", 353.000, 176.778], ["M9", 353.000, 178.556], ["M9", 353.000, 180.333], ["M9", 353.000, 182.111], ["M9", 353.000, 217.889], ["M9", 353.000, 219.667], ["M9", 353.000, 221.444], ["M9", 353.000, 223.222], ["M9", 353.000, 225.000], ["M9", 353.000, 226.778], ["M9", 353.000, 228.556], ["M9", 353.000, 230.333], ["M9", 353.000, 232.111], ["M9", 353.000, 267.889], ["M9", 353.000, 269.667], ["M9", 353.000, 271.444], ["M9", 353.000, 273.222], ["M9", 353.000, 275.000], ["M9", 353.000, 276.778], ["M9", 353.000, 278.556], ["M9", 353.000, 280.333], ["M9", 353.000, 282.111], ["M9", 353.000, 317.889], ["M9", 353.000, 319.667], ["M9", 353.000, 321.444], ["M9", 353.000, 323.222], ["M9", 353.000, 325.000], ["M9", 353.000, 326.778], ["M9", 353.000, 328.556], ["M9", 353.000, 330.333], ["M9", 353.000, 332.111], ["M9", 303.000, 17.889], ["M9", 303.000, 19.667], ["M9", 303.000, 21.444], ["M9", 303.000, 23.222], ["M9", 303.000, 25.000], ["M9", 303.000, 26.778], ["M9", 303.000, 28.556], ["M9", 303.000, 30.333], ["M9", 303.000, 32.111], ["M9", 303.000, 67.889], ["M9", 303.000, 69.667], ["M9", 303.000, 71.444], ["M9", 303.000, 73.222], ["M9", 303.000, 75.000], ["M9", 303.000, 76.778], ["M9", 303.000, 78.556], ["M9", 303.000, 80.333], ["M9", 303.000, 82.111], ["M9", 303.000, 117.889], ["M9", 303.000, 119.667], ["M9", 303.000, 121.444], ["M9", 303.000, 123.222], ["M9", 303.000, 125.000], ["M9", 303.000, 126.778], ["M9", 303.000, 128.556], ["M9", 303.000, 130.333], ["M9", 303.000, 132.111], ["M9", 303.000, 167.889], ["M9", 303.000, 169.667], ["M9", 303.000, 171.444], ["M9", 303.000, 173.222], ["M9", 303.000, 175.000], ["M9", 303.000, 176.778], ["M9", 303.000, 178.556], ["M9", 303.000, 180.333], ["M9", 303.000, 182.111], ["M9", 303.000, 217.889], ["M9", 303.000, 219.667], ["M9", 303.000, 221.444], ["M9", 303.000, 223.222], ["M9", 303.000, 225.000], ["M9", 303.000, 226.778], ["M9", 303.000, 228.556], ["M9", 303.000, 230.333], ["M9", 303.000, 232.111], ["M9", 303.000, 267.889], ["M9", 303.000, 269.667], ["M9", 303.000, 271.444], ["M9", 303.000, 273.222], ["M9", 303.000, 275.000], ["M9", 303.000, 276.778], ["M9", 303.000, 278.556], ["M9", 303.000, 280.333], ["M9", 303.000, 282.111], ["M9", 303.000, 317.889], ["M9", 303.000, 319.667], ["M9", 303.000, 321.444], ["M9", 303.000, 323.222], ["M9", 303.000, 325.000], ["M9", 303.000, 326.778], ["M9", 303.000, 328.556], ["M9", 303.000, 330.333], ["M9", 303.000, 332.111], ["M9", 303.000, 367.889], ["M9", 303.000, 369.667], ["M9", 303.000, 371.444], ["M9", 303.000, 373.222], ["M9", 303.000, 375.000], ["M9", 303.000, 376.778], ["M9", 303.000, 378.556], ["M9", 303.000, 380.333], ["M9", 303.000, 382.111], ["M9", 303.000, 417.889], ["M9", 303.000, 419.667], ["M9", 303.000, 421.444], ["M9", 303.000, 423.222], ["M9", 303.000, 425.000], ["M9", 303.000, 426.778], ["M9", 303.000, 428.556], ["M9", 303.000, 430.333], ["M9", 303.000, 432.111], ["M9", 253.000, 17.889], ["M9", 253.000, 19.667], ["M9", 253.000, 21.444], ["M9", 253.000, 23.222], ["M9", 253.000, 25.000], ["M9", 253.000, 26.778], ["M9", 253.000, 28.556], ["M9", 253.000, 30.333], ["M9", 253.000, 32.111], ["M9", 253.000, 67.889], ["M9", 253.000, 69.667], ["M9", 253.000, 71.444], ["M9", 253.000, 73.222], ["M9", 253.000, 75.000], ["M9", 253.000, 76.778], ["M9", 253.000, 78.556], ["M9", 253.000, 80.333], ["M9", 253.000, 82.111], ["M9", 253.000, 117.889], ["M9", 253.000, 119.667], ["M9", 253.000, 121.444], ["M9", 253.000, 123.222], ["M9", 253.000, 125.000], ["M9", 253.000, 126.778], ["M9", 253.000, 128.556], ["M9", 253.000, 130.333], ["M9", 253.000, 132.111], ["M9", 253.000, 167.889], ["M9", 253.000, 169.667], ["M9", 253.000, 171.444], ["M9", 253.000, 173.222], ["M9", 253.000, 175.000], ["M9", 253.000, 176.778], ["M9", 253.000, 178.556], ["M9", 253.000, 180.333], ["M9", 253.000, 182.111], ["M9", 253.000, 217.889], ["M9", 253.000, 219.667], ["M9", 253.000, 221.444], ["M9", 253.000, 223.222], ["M9", 253.000, 225.000], ["M9", 253.000, 226.778], ["M9", 253.000, 228.556], ["M9", 253.000, 230.333], ["M9", 253.000, 232.111], ["M9", 253.000, 267.889], ["M9", 253.000, 269.667], ["M9", 253.000, 271.444], ["M9", 253.000, 273.222], ["M9", 253.000, 275.000], ["M9", 253.000, 276.778], ["M9", 253.000, 278.556], ["M9", 253.000, 280.333], ["M9", 253.000, 282.111], ["M9", 253.000, 317.889], ["M9", 253.000, 319.667], ["M9", 253.000, 321.444], ["M9", 253.000, 323.222], ["M9", 253.000, 325.000], ["M9", 253.000, 326.778], ["M9", 253.000, 328.556], ["M9", 253.000, 330.333], ["M9", 253.000, 332.111], ["M9", 253.000, 367.889], ["M9", 253.000, 369.667], ["M9", 253.000, 371.444], ["M9", 253.000, 373.222], ["M9", 253.000, 375.000], ["M9", 253.000, 376.778], ["M9", 253.000, 378.556], ["M9", 253.000, 380.333], ["M9", 253.000, 382.111], ["M9", 253.000, 417.889], ["M9", 253.000, 419.667], ["M9", 253.000, 421.444], ["M9", 253.000, 423.222], ["M9", 253.000, 425.000], ["M9", 253.000, 426.778], ["M9", 253.000, 428.556], ["M9", 253.000, 430.333], ["M9", 253.000, 432.111], ["M9", 203.000, 17.889], ["M9", 203.000, 19.667], ["M9", 203.000, 21.444], ["M9", 203.000, 23.222], ["M9", 203.000, 25.000], ["M9", 203.000, 26.778], ["M9", 203.000, 28.556], ["M9", 203.000, 30.333], ["M9", 203.000, 32.111], ["M9", 203.000, 67.889], ["M9", 203.000, 69.667], ["M9", 203.000, 71.444], ["M9", 203.000, 73.222], ["M9", 203.000, 75.000], ["M9", 203.000, 76.778], ["M9", 203.000, 78.556], ["M9", 203.000, 80.333], ["M9", 203.000, 82.111], ["M9", 203.000, 117.889], ["M9", 203.000, 119.667], ["M9", 203.000, 121.444], ["M9", 203.000, 123.222], ["M9", 203.000, 125.000], ["M9", 203.000, 126.778], ["M9", 203.000, 128.556], ["M9", 203.000, 130.333], ["M9", 203.000, 132.111], ["M9", 203.000, 167.889], ["M9", 203.000, 169.667], ["M9", 203.000, 171.444], ["M9", 203.000, 173.222], ["M9", 203.000, 175.000], ["M9", 203.000, 176.778], ["M9", 203.000, 178.556], ["M9", 203.000, 180.333], ["M9", 203.000, 182.111], ["M9", 203.000, 217.889], ["M9", 203.000, 219.667], ["M9", 203.000, 221.444], ["M9", 203.000, 223.222], ["M9", 203.000, 225.000], ["M9", 203.000, 226.778], ["M9", 203.000, 228.556], ["M9", 203.000, 230.333], ["M9", 203.000, 232.111], ["M9", 203.000, 267.889], ["M9", 203.000, 269.667], ["M9", 203.000, 271.444], ["M9", 203.000, 273.222], ["M9", 203.000, 275.000], ["M9", 203.000, 276.778], ["M9", 203.000, 278.556], ["M9", 203.000, 280.333], ["M9", 203.000, 282.111], ["M9", 203.000, 317.889], ["M9", 203.000, 319.667], ["M9", 203.000, 321.444], ["M9", 203.000, 323.222], ["M9", 203.000, 325.000], ["M9", 203.000, 326.778], ["M9", 203.000, 328.556], ["M9", 203.000, 330.333], ["M9", 203.000, 332.111], ["M9", 203.000, 367.889], ["M9", 203.000, 369.667], ["M9", 203.000, 371.444], ["M9", 203.000, 373.222], ["M9", 203.000, 375.000], ["M9", 203.000, 376.778], ["M9", 203.000, 378.556], ["M9", 203.000, 380.333], ["M9", 203.000, 382.111], ["M9", 203.000, 417.889], ["M9", 203.000, 419.667], ["M9", 203.000, 421.444], ["M9", 203.000, 423.222], ["M9", 203.000, 425.000], ["M9", 203.000, 426.778], ["M9", 203.000, 428.556], ["M9", 203.000, 430.333], ["M9", 203.000, 432.111], ["M9", 153.000, 17.889], ["M9", 153.000, 19.667], ["M9", 153.000, 21.444], ["M9", 153.000, 23.222], ["M9", 153.000, 25.000], ["M9", 153.000, 26.778], ["M9", 153.000, 28.556], ["M9", 153.000, 30.333], ["M9", 153.000, 32.111], ["M9", 153.000, 67.889], ["M9", 153.000, 69.667], ["M9", 153.000, 71.444], ["M9", 153.000, 73.222], ["M9", 153.000, 75.000], ["M9", 153.000, 76.778], ["M9", 153.000, 78.556], ["M9", 153.000, 80.333], ["M9", 153.000, 82.111], ["M9", 153.000, 117.889], ["M9", 153.000, 119.667], ["M9", 153.000, 121.444], ["M9", 153.000, 123.222], ["M9", 153.000, 125.000], ["M9", 153.000, 126.778], ["M9", 153.000, 128.556], ["M9", 153.000, 130.333], ["M9", 153.000, 132.111], ["M9", 153.000, 167.889], ["M9", 153.000, 169.667], ["M9", 153.000, 171.444], ["M9", 153.000, 173.222], ["M9", 153.000, 175.000], ["M9", 153.000, 176.778], ["M9", 153.000, 178.556], ["M9", 153.000, 180.333], ["M9", 153.000, 182.111], ["M9", 153.000, 217.889], ["M9", 153.000, 219.667], ["M9", 153.000, 221.444], ["M9", 153.000, 223.222], ["M9", 153.000, 225.000], ["M9", 153.000, 226.778], ["M9", 153.000, 228.556], ["M9", 153.000, 230.333], ["M9", 153.000, 232.111], ["M9", 153.000, 267.889], ["M9", 153.000, 269.667], ["M9", 153.000, 271.444], ["M9", 153.000, 273.222], ["M9", 153.000, 275.000], ["M9", 153.000, 276.778], ["M9", 153.000, 278.556], ["M9", 153.000, 280.333], ["M9", 153.000, 282.111], ["M9", 153.000, 317.889], ["M9", 153.000, 319.667], ["M9", 153.000, 321.444], ["M9", 153.000, 323.222], ["M9", 153.000, 325.000], ["M9", 153.000, 326.778], ["M9", 153.000, 328.556], ["M9", 153.000, 330.333], ["M9", 153.000, 332.111], ["M9", 153.000, 367.889], ["M9", 153.000, 369.667], ["M9", 153.000, 371.444], ["M9", 153.000, 373.222], ["M9", 153.000, 375.000], ["M9", 153.000, 376.778], ["M9", 153.000, 378.556], ["M9", 153.000, 380.333], ["M9", 153.000, 382.111], ["M9", 153.000, 417.889], ["M9", 153.000, 419.667], ["M9", 153.000, 421.444], ["M9", 153.000, 423.222], ["M9", 153.000, 425.000], ["M9", 153.000, 426.778], ["M9", 153.000, 428.556], ["M9", 153.000, 430.333], ["M9", 153.000, 432.111], ["M9", 103.000, 17.889], ["M9", 103.000, 19.667], ["M9", 103.000, 21.444], ["M9", 103.000, 23.222], ["M9", 103.000, 25.000], ["M9", 103.000, 26.778], ["M9", 103.000, 28.556], ["M9", 103.000, 30.333], ["M9", 103.000, 32.111], ["M9", 103.000, 67.889], ["M9", 103.000, 69.667], ["M9", 103.000, 71.444], ["M9", 103.000, 73.222], ["M9", 103.000, 75.000], ["M9", 103.000, 76.778], ["M9", 103.000, 78.556], ["M9", 103.000, 80.333], ["M9", 103.000, 82.111], ["M9", 103.000, 117.889], ["M9", 103.000, 119.667], ["M9", 103.000, 121.444], ["M9", 103.000, 123.222], ["M9", 103.000, 125.000], ["M9", 103.000, 126.778], ["M9", 103.000, 128.556], ["M9", 103.000, 130.333], ["M9", 103.000, 132.111], ["M9", 103.000, 167.889], ["M9", 103.000, 169.667], ["M9", 103.000, 171.444], ["M9", 103.000, 173.222], ["M9", 103.000, 175.000], ["M9", 103.000, 176.778], ["M9", 103.000, 178.556], ["M9", 103.000, 180.333], ["M9", 103.000, 182.111], ["M9", 103.000, 217.889], ["M9", 103.000, 219.667], ["M9", 103.000, 221.444], ["M9", 103.000, 223.222], ["M9", 103.000, 225.000], ["M9", 103.000, 226.778], ["M9", 103.000, 228.556], ["M9", 103.000, 230.333], ["M9", 103.000, 232.111], ["M9", 103.000, 267.889], ["M9", 103.000, 269.667], ["M9", 103.000, 271.444], ["M9", 103.000, 273.222], ["M9", 103.000, 275.000], ["M9", 103.000, 276.778], ["M9", 103.000, 278.556], ["M9", 103.000, 280.333], ["M9", 103.000, 282.111], ["M9", 103.000, 317.889], ["M9", 103.000, 319.667], ["M9", 103.000, 321.444], ["M9", 103.000, 323.222], ["M9", 103.000, 325.000], ["M9", 103.000, 326.778], ["M9", 103.000, 328.556], ["M9", 103.000, 330.333], ["M9", 103.000, 332.111], ["M9", 103.000, 367.889], ["M9", 103.000, 369.667], ["M9", 103.000, 371.444], ["M9", 103.000, 373.222], ["M9", 103.000, 375.000], ["M9", 103.000, 376.778], ["M9", 103.000, 378.556], ["M9", 103.000, 380.333], ["M9", 103.000, 382.111], ["M9", 103.000, 417.889], ["M9", 103.000, 419.667], ["M9", 103.000, 421.444], ["M9", 103.000, 423.222], ["M9", 103.000, 425.000], ["M9", 103.000, 426.778], ["M9", 103.000, 428.556], ["M9", 103.000, 430.333], ["M9", 103.000, 432.111], ["M9", 53.000, 17.889], ["M9", 53.000, 19.667], ["M9", 53.000, 21.444], ["M9", 53.000, 23.222], ["M9", 53.000, 25.000], ["M9", 53.000, 26.778], ["M9", 53.000, 28.556], ["M9", 53.000, 30.333], ["M9", 53.000, 32.111], ["M9", 53.000, 67.889], ["M9", 53.000, 69.667], ["M9", 53.000, 71.444], ["M9", 53.000, 73.222], ["M9", 53.000, 75.000], ["M9", 53.000, 76.778], ["M9", 53.000, 78.556], ["M9", 53.000, 80.333], ["M9", 53.000, 82.111], ["M9", 53.000, 117.889], ["M9", 53.000, 119.667], ["M9", 53.000, 121.444], ["M9", 53.000, 123.222], ["M9", 53.000, 125.000], ["M9", 53.000, 126.778], ["M9", 53.000, 128.556], ["M9", 53.000, 130.333], ["M9", 53.000, 132.111], ["M9", 53.000, 167.889], ["M9", 53.000, 169.667], ["M9", 53.000, 171.444], ["M9", 53.000, 173.222], ["M9", 53.000, 175.000], ["M9", 53.000, 176.778], ["M9", 53.000, 178.556], ["M9", 53.000, 180.333], ["M9", 53.000, 182.111], ["M9", 53.000, 217.889], ["M9", 53.000, 219.667], ["M9", 53.000, 221.444], ["M9", 53.000, 223.222], ["M9", 53.000, 225.000], ["M9", 53.000, 226.778], ["M9", 53.000, 228.556], ["M9", 53.000, 230.333], ["M9", 53.000, 232.111], ["M9", 53.000, 267.889], ["M9", 53.000, 269.667], ["M9", 53.000, 271.444], ["M9", 53.000, 273.222], ["M9", 53.000, 275.000], ["M9", 53.000, 276.778], ["M9", 53.000, 278.556], ["M9", 53.000, 280.333], ["M9", 53.000, 282.111], ["M9", 53.000, 317.889], ["M9", 53.000, 319.667], ["M9", 53.000, 321.444], ["M9", 53.000, 323.222], ["M9", 53.000, 325.000], ["M9", 53.000, 326.778], ["M9", 53.000, 328.556], ["M9", 53.000, 330.333], ["M9", 53.000, 332.111], ["M9", 53.000, 367.889], ["M9", 53.000, 369.667], ["M9", 53.000, 371.444], ["M9", 53.000, 373.222], ["M9", 53.000, 375.000], ["M9", 53.000, 376.778], ["M9", 53.000, 378.556], ["M9", 53.000, 380.333], ["M9", 53.000, 382.111], ["M9", 53.000, 417.889], ["M9", 53.000, 419.667], ["M9", 53.000, 421.444], ["M9", 53.000, 423.222], ["M9", 53.000, 425.000], ["M9", 53.000, 426.778], ["M9", 53.000, 428.556], ["M9", 53.000, 430.333], ["M9", 53.000, 432.111], ["M9", 3.000, 17.889], ["M9", 3.000, 19.667], ["M9", 3.000, 21.444], ["M9", 3.000, 23.222], ["M9", 3.000, 25.000], ["M9", 3.000, 26.778], ["M9", 3.000, 28.556], ["M9", 3.000, 30.333], ["M9", 3.000, 32.111], ["M9", 3.000, 67.889], ["M9", 3.000, 69.667], ["M9", 3.000, 71.444], ["M9", 3.000, 73.222], ["M9", 3.000, 75.000], ["M9", 3.000, 76.778], ["M9", 3.000, 78.556], ["M9", 3.000, 80.333], ["M9", 3.000, 82.111], ["M9", 3.000, 117.889], ["M9", 3.000, 119.667], ["M9", 3.000, 121.444], ["M9", 3.000, 123.222], ["M9", 3.000, 125.000], ["M9", 3.000, 126.778], ["M9", 3.000, 128.556], ["M9", 3.000, 130.333], ["M9", 3.000, 132.111], ["M9", 3.000, 167.889], ["M9", 3.000, 169.667], ["M9", 3.000, 171.444], ["M9", 3.000, 173.222], ["M9", 3.000, 175.000], ["M9", 3.000, 176.778], ["M9", 3.000, 178.556], ["M9", 3.000, 180.333], ["M9", 3.000, 182.111], ["M9", 3.000, 217.889], ["M9", 3.000, 219.667], ["M9", 3.000, 221.444], ["M9", 3.000, 223.222], ["M9", 3.000, 225.000], ["M9", 3.000, 226.778], ["M9", 3.000, 228.556], ["M9", 3.000, 230.333], ["M9", 3.000, 232.111], ["M9", 3.000, 267.889], ["M9", 3.000, 269.667], ["M9", 3.000, 271.444], ["M9", 3.000, 273.222], ["M9", 3.000, 275.000], ["M9", 3.000, 276.778], ["M9", 3.000, 278.556], ["M9", 3.000, 280.333], ["M9", 3.000, 282.111], ["M9", 3.000, 317.889], ["M9", 3.000, 319.667], ["M9", 3.000, 321.444], ["M9", 3.000, 323.222], ["M9", 3.000, 325.000], ["M9", 3.000, 326.778], ["M9", 3.000, 328.556], ["M9", 3.000, 330.333], ["M9", 3.000, 332.111], ["M9", 3.000, 367.889], ["M9", 3.000, 369.667], ["M9", 3.000, 371.444], ["M9", 3.000, 373.222], ["M9", 3.000, 375.000], ["M9", 3.000, 376.778], ["M9", 3.000, 378.556], ["M9", 3.000, 380.333], ["M9", 3.000, 382.111], ["M9", 3.000, 417.889], ["M9", 3.000, 419.667], ["M9", 3.000, 421.444], ["M9", 3.000, 423.222], ["M9", 3.000, 425.000], ["M9", 3.000, 426.778], ["M9", 3.000, 428.556], ["M9", 3.000, 430.333], ["M9", 3.000, 432.111]]
sources.VSS = [["M9", 415.500, 42.889], ["M9", 415.500, 44.667], ["M9", 415.500, 46.444], ["M9", 415.500, 48.222], ["M9", 415.500, 50.000], ["M9", 415.500, 51.778], ["M9", 415.500, 53.556], ["M9", 415.500, 55.333], ["M9", 415.500, 57.111], ["M9", 415.500, 92.889], ["M9", 415.500, 94.667], ["M9", 415.500, 96.444], ["M9", 415.500, 98.222], ["M9", 415.500, 100.000], ["M9", 415.500, 101.778], ["M9", 415.500, 103.556], ["M9", 415.500, 105.333], ["M9", 415.500, 107.111], ["M9", 415.500, 142.889], ["M9", 415.500, 144.667], ["M9", 415.500, 146.444], ["M9", 415.500, 148.222], ["M9", 415.500, 150.000], ["M9", 415.500, 151.778], ["M9", 415.500, 153.556], ["M9", 415.500, 155.333], ["M9", 415.500, 157.111], ["M9", 415.500, 192.889], ["M9", 415.500, 194.667], ["M9", 415.500, 196.444], ["M9", 415.500, 198.222], ["M9", 415.500, 200.000], ["M9", 415.500, 201.778], ["M9", 415.500, 203.556], ["M9", 415.500, 205.333], ["M9", 415.500, 207.111], ["M9", 415.500, 242.889], ["M9", 415.500, 244.667], ["M9", 415.500, 246.444], ["M9", 415.500, 248.222], ["M9", 415.500, 250.000], ["M9", 415.500, 251.778], ["M9", 415.500, 253.556], ["M9", 415.500, 255.333], ["M9", 415.500, 257.111], ["M9", 415.500, 292.889], ["M9", 415.500, 294.667], ["M9", 415.500, 296.444], ["M9", 415.500, 298.222], ["M9", 415.500, 300.000], ["M9", 415.500, 301.778], ["M9", 415.500, 303.556], ["M9", 415.500, 305.333], ["M9", 415.500, 307.111], ["M9", 365.500, 42.889], ["M9", 365.500, 44.667], ["M9", 365.500, 46.444], ["M9", 365.500, 48.222], ["M9", 365.500, 50.000], ["M9", 365.500, 51.778], ["M9", 365.500, 53.556], ["M9", 365.500, 55.333], ["M9", 365.500, 57.111], ["M9", 365.500, 92.889], ["M9", 365.500, 94.667], ["M9", 365.500, 96.444], ["M9", 365.500, 98.222], ["M9", 365.500, 100.000], ["M9", 365.500, 101.778], ["M9", 365.500, 103.556], ["M9", 365.500, 105.333], ["M9", 365.500, 107.111], ["M9", 365.500, 142.889], ["M9", 365.500, 144.667], ["M9", 365.500, 146.444], ["M9", 365.500, 148.222], ["M9", 365.500, 150.000], ["M9", 365.500, 151.778], ["M9", 365.500, 153.556], ["M9", 365.500, 155.333], ["M9", 365.500, 157.111], ["M9", 365.500, 192.889], ["M9", 365.500, 194.667], ["M9", 365.500, 196.444], ["M9", 365.500, 198.222], ["M9", 365.500, 200.000], ["M9", 365.500, 201.778], ["M9", 365.500, 203.556], ["M9", 365.500, 205.333], ["M9", 365.500, 207.111], ["M9", 365.500, 242.889], ["M9", 365.500, 244.667], ["M9", 365.500, 246.444], ["M9", 365.500, 248.222], ["M9", 365.500, 250.000], ["M9", 365.500, 251.778], ["M9", 365.500, 253.556], ["M9", 365.500, 255.333], ["M9", 365.500, 257.111], ["M9", 365.500, 292.889], ["M9", 365.500, 294.667], ["M9", 365.500, 296.444], ["M9", 365.500, 298.222], ["M9", 365.500, 300.000], ["M9", 365.500, 301.778], ["M9", 365.500, 303.556], ["M9", 365.500, 305.333], ["M9", 365.500, 307.111], ["M9", 315.500, 42.889], ["M9", 315.500, 44.667], ["M9", 315.500, 46.444], ["M9", 315.500, 48.222], ["M9", 315.500, 50.000], ["M9", 315.500, 51.778], ["M9", 315.500, 53.556], ["M9", 315.500, 55.333], ["M9", 315.500, 57.111], ["M9", 315.500, 92.889], ["M9", 315.500, 94.667], ["M9", 315.500, 96.444], ["M9", 315.500, 98.222], ["M9", 315.500, 100.000], ["M9", 315.500, 101.778], ["M9", 315.500, 103.556], ["M9", 315.500, 105.333], ["M9", 315.500, 107.111], ["M9", 315.500, 142.889], ["M9", 315.500, 144.667], ["M9", 315.500, 146.444], ["M9", 315.500, 148.222], ["M9", 315.500, 150.000], ["M9", 315.500, 151.778], ["M9", 315.500, 153.556], ["M9", 315.500, 155.333], ["M9", 315.500, 157.111], ["M9", 315.500, 192.889], ["M9", 315.500, 194.667], ["M9", 315.500, 196.444], ["M9", 315.500, 198.222], ["M9", 315.500, 200.000], ["M9", 315.500, 201.778], ["M9", 315.500, 203.556], ["M9", 315.500, 205.333], ["M9", 315.500, 207.111], ["M9", 315.500, 242.889], ["M9", 315.500, 244.667], ["M9", 315.500, 246.444], ["M9", 315.500, 248.222], ["M9", 315.500, 250.000], ["M9", 315.500, 251.778], ["M9", 315.500, 253.556], ["M9", 315.500, 255.333], ["M9", 315.500, 257.111], ["M9", 315.500, 292.889], ["M9", 315.500, 294.667], ["M9", 315.500, 296.444], ["M9", 315.500, 298.222], ["M9", 315.500, 300.000], ["M9", 315.500, 301.778], ["M9", 315.500, 303.556], ["M9", 315.500, 305.333], ["M9", 315.500, 307.111], ["M9", 315.500, 342.889], ["M9", 315.500, 344.667], ["M9", 315.500, 346.444], ["M9", 315.500, 348.222], ["M9", 315.500, 350.000], ["M9", 315.500, 351.778], ["M9", 315.500, 353.556], ["M9", 315.500, 355.333], ["M9", 315.500, 357.111], ["M9", 315.500, 392.889], ["M9", 315.500, 394.667], ["M9", 315.500, 396.444], ["M9", 315.500, 398.222], ["M9", 315.500, 400.000], ["M9", 315.500, 401.778], ["M9", 315.500, 403.556], ["M9", 315.500, 405.333], ["M9", 315.500, 407.111], ["M9", 315.500, 442.889], ["M9", 315.500, 444.667], ["M9", 315.500, 446.444], ["M9", 315.500, 448.222], ["M9", 315.500, 450.000], ["M9", 315.500, 451.778], ["M9", 315.500, 453.556], ["M9", 315.500, 455.333], ["M9", 315.500, 457.111], ["M9", 265.500, 42.889], ["M9", 265.500, 44.667], ["M9", 265.500, 46.444], ["M9", 265.500, 48.222], ["M9", 265.500, 50.000], ["M9", 265.500, 51.778], ["M9", 265.500, 53.556], ["M9", 265.500, 55.333], ["M9", 265.500, 57.111], ["M9", 265.500, 92.889], ["M9", 265.500, 94.667], ["M9", 265.500, 96.444], ["M9", 265.500, 98.222], ["M9", 265.500, 100.000], ["M9", 265.500, 101.778], ["M9", 265.500, 103.556], ["M9", 265.500, 105.333], ["M9", 265.500, 107.111], ["M9", 265.500, 142.889], ["M9", 265.500, 144.667], ["M9", 265.500, 146.444], ["M9", 265.500, 148.222], ["M9", 265.500, 150.000], ["M9", 265.500, 151.778], ["M9", 265.500, 153.556], ["M9", 265.500, 155.333], ["M9", 265.500, 157.111], ["M9", 265.500, 192.889], ["M9", 265.500, 194.667], ["M9", 265.500, 196.444], ["M9", 265.500, 198.222], ["M9", 265.500, 200.000], ["M9", 265.500, 201.778], ["M9", 265.500, 203.556], ["M9", 265.500, 205.333], ["M9", 265.500, 207.111], ["M9", 265.500, 242.889], ["M9", 265.500, 244.667], ["M9", 265.500, 246.444], ["M9", 265.500, 248.222], ["M9", 265.500, 250.000], ["M9", 265.500, 251.778], ["M9", 265.500, 253.556], ["M9", 265.500, 255.333], ["M9", 265.500, 257.111], ["M9", 265.500, 292.889], ["M9", 265.500, 294.667], ["M9", 265.500, 296.444], ["M9", 265.500, 298.222], ["M9", 265.500, 300.000], ["M9", 265.500, 301.778], ["M9", 265.500, 303.556], ["M9", 265.500, 305.333], ["M9", 265.500, 307.111], ["M9", 265.500, 342.889], ["M9", 265.500, 344.667], ["M9", 265.500, 346.444], ["M9", 265.500, 348.222], ["M9", 265.500, 350.000], ["M9", 265.500, 351.778], ["M9", 265.500, 353.556], ["M9", 265.500, 355.333], ["M9", 265.500, 357.111], ["M9", 265.500, 392.889], ["M9", 265.500, 394.667], ["M9", 265.500, 396.444], ["M9", 265.500, 398.222], ["M9", 265.500, 400.000], ["M9", 265.500, 401.778], ["M9", 265.500, 403.556], ["M9", 265.500, 405.333], ["M9", 265.500, 407.111], ["M9", 265.500, 442.889], ["M9", 265.500, 444.667], ["M9", 265.500, 446.444], ["M9", 265.500, 448.222], ["M9", 265.500, 450.000], ["M9", 265.500, 451.778], ["M9", 265.500, 453.556], ["M9", 265.500, 455.333], ["M9", 265.500, 457.111], ["M9", 215.500, 42.889], ["M9", 215.500, 44.667], ["M9", 215.500, 46.444], ["M9", 215.500, 48.222], ["M9", 215.500, 50.000], ["M9", 215.500, 51.778], ["M9", 215.500, 53.556], ["M9", 215.500, 55.333], ["M9", 215.500, 57.111], ["M9", 215.500, 92.889], ["M9", 215.500, 94.667], ["M9", 215.500, 96.444], ["M9", 215.500, 98.222], ["M9", 215.500, 100.000], ["M9", 215.500, 101.778], ["M9", 215.500, 103.556], ["M9", 215.500, 105.333], ["M9", 215.500, 107.111], ["M9", 215.500, 142.889], ["M9", 215.500, 144.667], ["M9", 215.500, 146.444], ["M9", 215.500, 148.222], ["M9", 215.500, 150.000], ["M9", 215.500, 151.778], ["M9", 215.500, 153.556], ["M9", 215.500, 155.333], ["M9", 215.500, 157.111], ["M9", 215.500, 192.889], ["M9", 215.500, 194.667], ["M9", 215.500, 196.444], ["M9", 215.500, 198.222], ["M9", 215.500, 200.000], ["M9", 215.500, 201.778], ["M9", 215.500, 203.556], ["M9", 215.500, 205.333], ["M9", 215.500, 207.111], ["M9", 215.500, 242.889], ["M9", 215.500, 244.667], ["M9", 215.500, 246.444], ["M9", 215.500, 248.222], ["M9", 215.500, 250.000], ["M9", 215.500, 251.778], ["M9", 215.500, 253.556], ["M9", 215.500, 255.333], ["M9", 215.500, 257.111], ["M9", 215.500, 292.889], ["M9", 215.500, 294.667], ["M9", 215.500, 296.444], ["M9", 215.500, 298.222], ["M9", 215.500, 300.000], ["M9", 215.500, 301.778], ["M9", 215.500, 303.556], ["M9", 215.500, 305.333], ["M9", 215.500, 307.111], ["M9", 215.500, 342.889], ["M9", 215.500, 344.667], ["M9", 215.500, 346.444], ["M9", 215.500, 348.222], ["M9", 215.500, 350.000], ["M9", 215.500, 351.778], ["M9", 215.500, 353.556], ["M9", 215.500, 355.333], ["M9", 215.500, 357.111], ["M9", 215.500, 392.889], ["M9", 215.500, 394.667], ["M9", 215.500, 396.444], ["M9", 215.500, 398.222], ["M9", 215.500, 400.000], ["M9", 215.500, 401.778], ["M9", 215.500, 403.556], ["M9", 215.500, 405.333], ["M9", 215.500, 407.111], ["M9", 215.500, 442.889], ["M9", 215.500, 444.667], ["M9", 215.500, 446.444], ["M9", 215.500, 448.222], ["M9", 215.500, 450.000], ["M9", 215.500, 451.778], ["M9", 215.500, 453.556], ["M9", 215.500, 455.333], ["M9", 215.500, 457.111], ["M9", 165.500, 42.889], ["M9", 165.500, 44.667], ["M9", 165.500, 46.444], ["M9", 165.500, 48.222], ["M9", 165.500, 50.000], ["M9", 165.500, 51.778], ["M9", 165.500, 53.556], ["M9", 165.500, 55.333], ["M9", 165.500, 57.111], ["M9", 165.500, 92.889], ["M9", 165.500, 94.667], ["M9", 165.500, 96.444], ["M9", 165.500, 98.222], ["M9", 165.500, 100.000], ["M9", 165.500, 101.778], ["M9", 165.500, 103.556], ["M9", 165.500, 105.333], ["M9", 165.500, 107.111], ["M9", 165.500, 142.889], ["M9", 165.500, 144.667], ["M9", 165.500, 146.444], ["M9", 165.500, 148.222], ["M9", 165.500, 150.000], ["M9", 165.500, 151.778], ["M9", 165.500, 153.556], ["M9", 165.500, 155.333], ["M9", 165.500, 157.111], ["M9", 165.500, 192.889], ["M9", 165.500, 194.667], ["M9", 165.500, 196.444], ["M9", 165.500, 198.222], ["M9", 165.500, 200.000], ["M9", 165.500, 201.778], ["M9", 165.500, 203.556], ["M9", 165.500, 205.333], ["M9", 165.500, 207.111], ["M9", 165.500, 242.889], ["M9", 165.500, 244.667], ["M9", 165.500, 246.444], ["M9", 165.500, 248.222], ["M9", 165.500, 250.000], ["M9", 165.500, 251.778], ["M9", 165.500, 253.556], ["M9", 165.500, 255.333], ["M9", 165.500, 257.111], ["M9", 165.500, 292.889], ["M9", 165.500, 294.667], ["M9", 165.500, 296.444], ["M9", 165.500, 298.222], ["M9", 165.500, 300.000], ["M9", 165.500, 301.778], ["M9", 165.500, 303.556], ["M9", 165.500, 305.333], ["M9", 165.500, 307.111], ["M9", 165.500, 342.889], ["M9", 165.500, 344.667], ["M9", 165.500, 346.444], ["M9", 165.500, 348.222], ["M9", 165.500, 350.000], ["M9", 165.500, 351.778], ["M9", 165.500, 353.556], ["M9", 165.500, 355.333], ["M9", 165.500, 357.111], ["M9", 165.500, 392.889], ["M9", 165.500, 394.667], ["M9", 165.500, 396.444], ["M9", 165.500, 398.222], ["M9", 165.500, 400.000], ["M9", 165.500, 401.778], ["M9", 165.500, 403.556], ["M9", 165.500, 405.333], ["M9", 165.500, 407.111], ["M9", 165.500, 442.889], ["M9", 165.500, 444.667], ["M9", 165.500, 446.444], ["M9", 165.500, 448.222], ["M9", 165.500, 450.000], ["M9", 165.500, 451.778], ["M9", 165.500, 453.556], ["M9", 165.500, 455.333], ["M9", 165.500, 457.111], ["M9", 115.500, 42.889], ["M9", 115.500, 44.667], ["M9", 115.500, 46.444], ["M9", 115.500, 48.222], ["M9", 115.500, 50.000], ["M9", 115.500, 51.778], ["M9", 115.500, 53.556], ["M9", 115.500, 55.333], ["M9", 115.500, 57.111], ["M9", 115.500, 92.889], ["M9", 115.500, 94.667], ["M9", 115.500, 96.444], ["M9", 115.500, 98.222], ["M9", 115.500, 100.000], ["M9", 115.500, 101.778], ["M9", 115.500, 103.556], ["M9", 115.500, 105.333], ["M9", 115.500, 107.111], ["M9", 115.500, 142.889], ["M9", 115.500, 144.667], ["M9", 115.500, 146.444], ["M9", 115.500, 148.222], ["M9", 115.500, 150.000], ["M9", 115.500, 151.778], ["M9", 115.500, 153.556], ["M9", 115.500, 155.333], ["M9", 115.500, 157.111], ["M9", 115.500, 192.889], ["M9", 115.500, 194.667], ["M9", 115.500, 196.444], ["M9", 115.500, 198.222], ["M9", 115.500, 200.000], ["M9", 115.500, 201.778], ["M9", 115.500, 203.556], ["M9", 115.500, 205.333], ["M9", 115.500, 207.111], ["M9", 115.500, 242.889], ["M9", 115.500, 244.667], ["M9", 115.500, 246.444], ["M9", 115.500, 248.222], ["M9", 115.500, 250.000], ["M9", 115.500, 251.778], ["M9", 115.500, 253.556], ["M9", 115.500, 255.333], ["M9", 115.500, 257.111], ["M9", 115.500, 292.889], ["M9", 115.500, 294.667], ["M9", 115.500, 296.444], ["M9", 115.500, 298.222], ["M9", 115.500, 300.000], ["M9", 115.500, 301.778], ["M9", 115.500, 303.556], ["M9", 115.500, 305.333], ["M9", 115.500, 307.111], ["M9", 115.500, 342.889], ["M9", 115.500, 344.667], ["M9", 115.500, 346.444], ["M9", 115.500, 348.222], ["M9", 115.500, 350.000], ["M9", 115.500, 351.778], ["M9", 115.500, 353.556], ["M9", 115.500, 355.333], ["M9", 115.500, 357.111], ["M9", 115.500, 392.889], ["M9", 115.500, 394.667], ["M9", 115.500, 396.444], ["M9", 115.500, 398.222], ["M9", 115.500, 400.000], ["M9", 115.500, 401.778], ["M9", 115.500, 403.556], ["M9", 115.500, 405.333], ["M9", 115.500, 407.111], ["M9", 115.500, 442.889], ["M9", 115.500, 444.667], ["M9", 115.500, 446.444], ["M9", 115.500, 448.222], ["M9", 115.500, 450.000], ["M9", 115.500, 451.778], ["M9", 115.500, 453.556], ["M9", 115.500, 455.333], ["M9", 115.500, 457.111], ["M9", 65.500, 42.889], ["M9", 65.500, 44.667], ["M9", 65.500, 46.444], ["M9", 65.500, 48.222], ["M9", 65.500, 50.000], ["M9", 65.500, 51.778], ["M9", 65.500, 53.556], ["M9", 65.500, 55.333], ["M9", 65.500, 57.111], ["M9", 65.500, 92.889], ["M9", 65.500, 94.667], ["M9", 65.500, 96.444], ["M9", 65.500, 98.222], ["M9", 65.500, 100.000], ["M9", 65.500, 101.778], ["M9", 65.500, 103.556], ["M9", 65.500, 105.333], ["M9", 65.500, 107.111], ["M9", 65.500, 142.889], ["M9", 65.500, 144.667], ["M9", 65.500, 146.444], ["M9", 65.500, 148.222], ["M9", 65.500, 150.000], ["M9", 65.500, 151.778], ["M9", 65.500, 153.556], ["M9", 65.500, 155.333], ["M9", 65.500, 157.111], ["M9", 65.500, 192.889], ["M9", 65.500, 194.667], ["M9", 65.500, 196.444], ["M9", 65.500, 198.222], ["M9", 65.500, 200.000], ["M9", 65.500, 201.778], ["M9", 65.500, 203.556], ["M9", 65.500, 205.333], ["M9", 65.500, 207.111], ["M9", 65.500, 242.889], ["M9", 65.500, 244.667], ["M9", 65.500, 246.444], ["M9", 65.500, 248.222], ["M9", 65.500, 250.000], ["M9", 65.500, 251.778], ["M9", 65.500, 253.556], ["M9", 65.500, 255.333], ["M9", 65.500, 257.111], ["M9", 65.500, 292.889], ["M9", 65.500, 294.667], ["M9", 65.500, 296.444], ["M9", 65.500, 298.222], ["M9", 65.500, 300.000], ["M9", 65.500, 301.778], ["M9", 65.500, 303.556], ["M9", 65.500, 305.333], ["M9", 65.500, 307.111], ["M9", 65.500, 342.889], ["M9", 65.500, 344.667], ["M9", 65.500, 346.444], ["M9", 65.500, 348.222], ["M9", 65.500, 350.000], ["M9", 65.500, 351.778], ["M9", 65.500, 353.556], ["M9", 65.500, 355.333], ["M9", 65.500, 357.111], ["M9", 65.500, 392.889], ["M9", 65.500, 394.667], ["M9", 65.500, 396.444], ["M9", 65.500, 398.222], ["M9", 65.500, 400.000], ["M9", 65.500, 401.778], ["M9", 65.500, 403.556], ["M9", 65.500, 405.333], ["M9", 65.500, 407.111], ["M9", 65.500, 442.889], ["M9", 65.500, 444.667], ["M9", 65.500, 446.444], ["M9", 65.500, 448.222], ["M9", 65.500, 450.000], ["M9", 65.500, 451.778], ["M9", 65.500, 453.556], ["M9", 65.500, 455.333], ["M9", 65.500, 457.111], ["M9", 15.500, 42.889], ["M9", 15.500, 44.667], ["M9", 15.500, 46.444], ["M9", 15.500, 48.222], ["M9", 15.500, 50.000], ["M9", 15.500, 51.778], ["M9", 15.500, 53.556], ["M9", 15.500, 55.333], ["M9", 15.500, 57.111], ["M9", 15.500, 92.889], ["M9", 15.500, 94.667], ["M9", 15.500, 96.444], ["M9", 15.500, 98.222], ["M9", 15.500, 100.000], ["M9", 15.500, 101.778], ["M9", 15.500, 103.556], ["M9", 15.500, 105.333], ["M9", 15.500, 107.111], ["M9", 15.500, 142.889], ["M9", 15.500, 144.667], ["M9", 15.500, 146.444], ["M9", 15.500, 148.222], ["M9", 15.500, 150.000], ["M9", 15.500, 151.778], ["M9", 15.500, 153.556], ["M9", 15.500, 155.333], ["M9", 15.500, 157.111], ["M9", 15.500, 192.889], ["M9", 15.500, 194.667], ["M9", 15.500, 196.444], ["M9", 15.500, 198.222], ["M9", 15.500, 200.000], ["M9", 15.500, 201.778], ["M9", 15.500, 203.556], ["M9", 15.500, 205.333], ["M9", 15.500, 207.111], ["M9", 15.500, 242.889], ["M9", 15.500, 244.667], ["M9", 15.500, 246.444], ["M9", 15.500, 248.222], ["M9", 15.500, 250.000], ["M9", 15.500, 251.778], ["M9", 15.500, 253.556], ["M9", 15.500, 255.333], ["M9", 15.500, 257.111], ["M9", 15.500, 292.889], ["M9", 15.500, 294.667], ["M9", 15.500, 296.444], ["M9", 15.500, 298.222], ["M9", 15.500, 300.000], ["M9", 15.500, 301.778], ["M9", 15.500, 303.556], ["M9", 15.500, 305.333], ["M9", 15.500, 307.111], ["M9", 15.500, 342.889], ["M9", 15.500, 344.667], ["M9", 15.500, 346.444], ["M9", 15.500, 348.222], ["M9", 15.500, 350.000], ["M9", 15.500, 351.778], ["M9", 15.500, 353.556], ["M9", 15.500, 355.333], ["M9", 15.500, 357.111], ["M9", 15.500, 392.889], ["M9", 15.500, 394.667], ["M9", 15.500, 396.444], ["M9", 15.500, 398.222], ["M9", 15.500, 400.000], ["M9", 15.500, 401.778], ["M9", 15.500, 403.556], ["M9", 15.500, 405.333], ["M9", 15.500, 407.111], ["M9", 15.500, 442.889], ["M9", 15.500, 444.667], ["M9", 15.500, 446.444], ["M9", 15.500, 448.222], ["M9", 15.500, 450.000], ["M9", 15.500, 451.778], ["M9", 15.500, 453.556], ["M9", 15.500, 455.333], ["M9", 15.500, 457.111]]
# end of bump feed points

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

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "reads fetch whole 64-byte lines, so the low six address bits are always 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register is a 32-bit word, and a sequential transfer is served like a non-sequential one"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "writable fields lie in bits 5:0 (CTRL, CTX_LIMIT) and in bit 31 (ERROR), so bits 6 to 30 are never read"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter a two-flop synchronizer of their own clock"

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
