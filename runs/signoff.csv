name,figure,value
ittiri_cfr,bench_symbol_cycles,30543
ittiri_cfr,bench_worst_symbol_cycles,36433
ittiri_cfr,cell_area_um2,11175.2
ittiri_cfr,core_area_um2,42121.6
ittiri_cfr,die_area_um2,43963.4
ittiri_cfr,excepted_endpoints,350
ittiri_cfr,exceptions,16
ittiri_cfr,hold_slack_ns,0.009394
ittiri_cfr,max_delays_ns,0.9434
ittiri_cfr,period_ns,0.9434
ittiri_cfr,power_mw,110.624
ittiri_cfr,setup_slack_ns,0.031083
ittiri_cfr,synth_cells,73167
ittiri_cfr,timed_endpoints,39983
ittiri_cfr,wire_length_um,519611
