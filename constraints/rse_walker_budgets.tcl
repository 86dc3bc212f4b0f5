# Walker port budgets, read by the walker's and the tile's constraints

# Times are in ps and count from the mean clock arrival at the walker's registers. The part named here lies
# outside the walker, and the walker keeps the rest of the cycle less the 33 ps of setup uncertainty.
#
# Every walker port is registered at the pin on the walker's side. Most have their other end at a flop in the
# channel beside the pin, at most 12 um away, so the outside part is that flop, a short wire and the skew
# between the top's clock and the walker's. The budgets take the kit's DFFHQNx1 at SS with the 5% late derate
# for the maximum, and the fastest flop of the kit (SLVT at FF) with the early derate for the minimum:
#
#   input max   clock-to-output 88 x 1.05 + wire 5 + skew 30 = 128, taken as 130
#   input min   clock-to-output 28 x 0.95 - skew 30 = -3, taken as 0
#   output max  wire 5 + setup 33 x 1.05 + skew 30 = 70
#   output min  0 - hold 10 x 1.05 - skew 30 = -40
#
# The wire is 12 um on M3 with a flop's D pin at its end (2.4 fF and 0.4 kOhm), about 1 ps, and the budget allows 5.
# The skew is the 30 ps that sign-off allows any port register against its level's mean arrival on ASAP7.
#
# The command data and the line beats (cmd_data, rs_ctx, rs_err, rs_data) come straight from the hub's
# copies, up to about 490 um across the tile, so their inputs get a budget of their own. The maximum is set
# from both sides. At 1.111 ns the hub reached the banks of W0, W1 and W3/W6 about 800 ps after their port
# flops' clock. At 1.0 ns every port path loses 111 ps, which the two sides share, so the hub keeps 725 ps
# (the floorplan document derives the hops):
#
#   hub input max   725, which leaves the walker about 240 ps from pin to register
#   hub input min   0: W5's pins sit about 30 um from the hub, so the wire adds little there, and the
#                   walker's own view lets data change about 90 ps before its mean register arrival
#
# Sign-off wants a driving cell on every input, so these take the channel flop's drive too. The slew of the
# repeated nets at these pins is left to the walker's timing views, whose setup and hold tables cover it.

set walker_input_ports {rst_n cmd_valid cmd_data res_credit rq_grant rs_valid rs_ctx rs_err rs_data}
set walker_output_ports {cmd_free res_valid res_data rq_want rq_valid rq_ctx rq_addr sts_visit}

set walker_input_max_ps 130
set walker_input_min_ps 0
set walker_hub_input_ports {cmd_data rs_ctx rs_err rs_data}
set walker_hub_input_max_ps 725
set walker_hub_input_min_ps 0
set walker_output_max_ps 70
set walker_output_min_ps -40

# channel flop's drive and load: about BUFx2, and a D pin behind 12 um of wire
set walker_driver BUFx2_ASAP7_75t_R
set walker_load_ff 3

# Scan ports have no channel flop, since they run straight from the tile's pins to the walkers. Their budget
# at the walker is the tile's budget at its pins plus a route across the tile, so both levels take them from
# here. In func mode they only matter to the flow, which leaves scan_en free and so times shift paths at the
# core clock's period.
set tile_scan_budget_ps(func) 150
set tile_scan_budget_ps(shift) 3000
set tile_scan_route_ps(func) 250
set tile_scan_route_ps(shift) 1000

proc walker_scan_budget_ps {mode} {
    global tile_scan_budget_ps tile_scan_route_ps
    expr {$tile_scan_budget_ps($mode) + $tile_scan_route_ps($mode)}
}

# Drivers, loads and port delays of the walker in the given mode (func or shift). Call it after the clock and
# any case analysis, as at_mean_arrival needs.
proc walker_interface {mode} {
    global walker_input_ports walker_output_ports walker_driver walker_load_ff
    global walker_input_max_ps walker_input_min_ps walker_output_max_ps walker_output_min_ps
    global walker_hub_input_ports walker_hub_input_max_ps walker_hub_input_min_ps

    set channel_inputs [get_ports [lmap port $walker_input_ports {
        if {$port in $walker_hub_input_ports} continue
        set port
    }]]
    set hub_inputs [get_ports $walker_hub_input_ports]
    set outputs [get_ports $walker_output_ports]
    set scan_inputs [get_ports {scan_en scan_in}]
    set scan_outputs [get_ports scan_out]

    # drivers and loads
    set_driving_cell -lib_cell $walker_driver -pin Y [concat $channel_inputs $hub_inputs]
    set_driving_cell -lib_cell $walker_driver -pin Y $scan_inputs
    set_load $walker_load_ff $outputs
    set_load $walker_load_ff $scan_outputs

    # channel ports
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max $walker_input_max_ps $channel_inputs
    set_input_delay {*}$outside -min $walker_input_min_ps $channel_inputs
    set_output_delay {*}$outside -max $walker_output_max_ps $outputs
    set_output_delay {*}$outside -min $walker_output_min_ps $outputs

    # hub ports
    set_input_delay {*}$outside -max $walker_hub_input_max_ps $hub_inputs
    set_input_delay {*}$outside -min $walker_hub_input_min_ps $hub_inputs

    # scan ports
    set scan_budget [walker_scan_budget_ps $mode]
    set_input_delay {*}$outside -max $scan_budget $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max $scan_budget $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
}
