name,figure,value
ittiri_cfr,bench_symbol_cycles,30543
ittiri_cfr,bench_worst_symbol_cycles,36433
ittiri_cfr,cell_area_um2,11190.1
ittiri_cfr,core_area_um2,41824.3
ittiri_cfr,die_area_um2,43658.9
ittiri_cfr,excepted_endpoints,350
ittiri_cfr,exceptions,16
ittiri_cfr,hold_slack_ns,0.006922
ittiri_cfr,max_delays_ns,0.9434
ittiri_cfr,period_ns,0.9434
ittiri_cfr,power_mw,110.846
ittiri_cfr,setup_slack_ns,0.034446
ittiri_cfr,synth_cells,73167
ittiri_cfr,timed_endpoints,39983
ittiri_cfr,wire_length_um,524255
ittiri_cfr-eco,bench_symbol_cycles,30543
ittiri_cfr-eco,bench_worst_symbol_cycles,36433
ittiri_cfr-eco,cell_area_um2,11191.5
ittiri_cfr-eco,core_area_um2,41824.3
ittiri_cfr-eco,die_area_um2,43658.9
ittiri_cfr-eco,excepted_endpoints,350
ittiri_cfr-eco,exceptions,16
ittiri_cfr-eco,hold_slack_ns,0.006922
ittiri_cfr-eco,max_delays_ns,0.9434
ittiri_cfr-eco,period_ns,0.9434
ittiri_cfr-eco,power_mw,110.848
ittiri_cfr-eco,setup_slack_ns,0.034446
ittiri_cfr-eco,synth_cells,73167
ittiri_cfr-eco,timed_endpoints,39983
ittiri_cfr-eco,wire_length_um,526324
