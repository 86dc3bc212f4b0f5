# Asynchronous resets and the crossings between clk and hclk

# Both resets are asynchronous at the pins and enter two-flop synchronizers. The wire from each pin to
# its first stage is bounded to one period of its clock, and the hold check, which has no meaning for an
# asynchronous input, is dropped.
# A zero input delay ties each pin to its own clock, so that the synchronizer's first stage is a
# constrained endpoint; the bound below is what times it.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hrst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 3333 -from [get_ports hrst_n]
set_false_path -hold -from [get_ports hrst_n]

# The AHB request, acknowledge and reset states cross through two-flop synchronizers, and the address, write
# data and read data they qualify are held while they cross. Each path is bounded to one core clock period,
# so the held data settles before the synchronized request or acknowledge can select it in either domain.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks hclk]

# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
