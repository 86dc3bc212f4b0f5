# The claim logic alone, for its synthesis: inputs come from the walker's
# flops, outputs go into the stage-6 kill and the pick's request logic.
# A period well under the walker's keeps the logic shallow, since in the routed
# walker it sits among long wires and a skewed clock.
create_clock -name clk -period 650 [get_ports clk]
set_clock_uncertainty 33 [get_clocks clk]
set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 250 -clock clk [all_outputs]
set_load 3 [all_outputs]
