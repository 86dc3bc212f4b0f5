name,figure,value
rse_walker,bench_cycles_per_visit,8.32
rse_walker,cell_area_um2,4958.99
rse_walker,core_area_um2,16859.2
rse_walker,die_area_um2,17424.8
rse_walker,excepted_endpoints,0
rse_walker,exceptions,2
rse_walker,hold_slack_ns,0.009152
rse_walker,period_ns,1.111
rse_walker,power_mw,30.0334
rse_walker,setup_slack_ns,0.039488
rse_walker,synth_cells,20717
rse_walker,timed_endpoints,33100
rse_walker,wire_length_um,242616
