name,figure,value
rse_tile,bench_cycles_per_visit,1.96
rse_tile,bench_tile_most_overtaken,4
rse_tile,cell_area_um2,8075.64
rse_tile,core_area_um2,182233
rse_tile,die_area_um2,184082
rse_tile,excepted_endpoints,520
rse_tile,exceptions,10
rse_tile,hold_slack_ns,0.009545
rse_tile,max_delays_ns,4.333
rse_tile,period_ns,1
rse_tile,power_mw,275.359
rse_tile,setup_slack_ns,0.010876
rse_tile,synth_cells,23509
rse_tile,timed_endpoints,55350
rse_tile,wire_length_um,1.87442e+06
rse_tile_eco,bench_cycles_per_visit,1.96
rse_tile_eco,bench_tile_most_overtaken,4
rse_tile_eco,cell_area_um2,7637.4
rse_tile_eco,core_area_um2,182233
rse_tile_eco,die_area_um2,184082
rse_tile_eco,excepted_endpoints,524
rse_tile_eco,exceptions,10
rse_tile_eco,hold_slack_ns,0.010614
rse_tile_eco,max_delays_ns,4.444
rse_tile_eco,period_ns,1.111
rse_tile_eco,power_mw,254.598
rse_tile_eco,setup_slack_ns,0.024125
rse_tile_eco,synth_cells,22553
rse_tile_eco,timed_endpoints,54302
rse_tile_eco,wire_length_um,1.76162e+06
rse_walker,bench_batch_overtaken,1
rse_walker,bench_cycles_per_visit,8.67
rse_walker,bench_most_overtaken,5
rse_walker,cell_area_um2,4958.86
rse_walker,core_area_um2,16859.2
rse_walker,die_area_um2,17424.8
rse_walker,excepted_endpoints,0
rse_walker,exceptions,2
rse_walker,hold_slack_ns,0.009054
rse_walker,period_ns,1
rse_walker,power_mw,32.7482
rse_walker,setup_slack_ns,0.024884
rse_walker,synth_cells,22542
rse_walker,timed_endpoints,33384
rse_walker,wire_length_um,248313
rse_walker_eco,bench_batch_overtaken,1
rse_walker_eco,bench_cycles_per_visit,8.67
rse_walker_eco,bench_most_overtaken,5
rse_walker_eco,cell_area_um2,5032.58
rse_walker_eco,core_area_um2,16859.2
rse_walker_eco,die_area_um2,17424.8
rse_walker_eco,excepted_endpoints,0
rse_walker_eco,exceptions,2
rse_walker_eco,hold_slack_ns,0.005786
rse_walker_eco,period_ns,1.111
rse_walker_eco,power_mw,30.5325
rse_walker_eco,setup_slack_ns,0.056357
rse_walker_eco,synth_cells,21538
rse_walker_eco,timed_endpoints,33384
rse_walker_eco,wire_length_um,248630
