name,figure,value
drnea,bench_idle_end_ns,16278
drnea,bench_idle_start_ns,14078
drnea,bench_pass_cycles,1186
drnea,cell_area_um2,18518
drnea,core_area_um2,33969.3
drnea,die_area_um2,112394
drnea,excepted_endpoints,308
drnea,exceptions,15
drnea,hold_slack_ns,0.003446
drnea,max_delays_ns,1
drnea,period_ns,1
drnea,power_mw,122.951
drnea,setup_slack_ns,0.018539
drnea,synth_cells,87203
drnea,timed_endpoints,80486
drnea,wire_length_um,1.68251e+06
drnea_eco,bench_idle_end_ns,16278
drnea_eco,bench_idle_start_ns,14078
drnea_eco,bench_pass_cycles,1186
drnea_eco,cell_area_um2,18518
drnea_eco,core_area_um2,33969.3
drnea_eco,die_area_um2,112394
drnea_eco,excepted_endpoints,308
drnea_eco,exceptions,15
drnea_eco,hold_slack_ns,0.003446
drnea_eco,max_delays_ns,1
drnea_eco,period_ns,1
drnea_eco,power_mw,122.952
drnea_eco,setup_slack_ns,0.019965
drnea_eco,synth_cells,87691
drnea_eco,timed_endpoints,80488
drnea_eco,wire_length_um,1.68286e+06
drnea_tile,bench_idle_end_ns,16278
drnea_tile,bench_idle_start_ns,14078
drnea_tile,bench_pass_cycles,1186
drnea_tile,cell_area_um2,3301.7
drnea_tile,core_area_um2,5080.84
drnea_tile,die_area_um2,5393.43
drnea_tile,excepted_endpoints,0
drnea_tile,exceptions,2
drnea_tile,hold_slack_ns,0.009235
drnea_tile,period_ns,1
drnea_tile,power_mw,3.96403
drnea_tile,setup_slack_ns,0.029087
drnea_tile,synth_cells,20181
drnea_tile,timed_endpoints,10280
drnea_tile,wire_length_um,140217
