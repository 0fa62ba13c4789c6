name,figure,value
drnea_tile,bench_idle_end_ns,11873
drnea_tile,bench_idle_start_ns,9673
drnea_tile,bench_pass_cycles,1062
drnea_tile,cell_area_um2,3307.78
drnea_tile,core_area_um2,5393.43
drnea_tile,die_area_um2,5715.36
drnea_tile,excepted_endpoints,0
drnea_tile,exceptions,2
drnea_tile,hold_slack_ns,0.011032
drnea_tile,period_ns,1
drnea_tile,power_mw,3.35764
drnea_tile,setup_slack_ns,0.026731
drnea_tile,synth_cells,20214
drnea_tile,timed_endpoints,10266
drnea_tile,wire_length_um,136461
