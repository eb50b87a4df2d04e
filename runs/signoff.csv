name,figure,value
ittiri_cfr,bench_symbol_cycles,30543
ittiri_cfr,bench_worst_symbol_cycles,36433
ittiri_cfr,cell_area_um2,10941.6
ittiri_cfr,core_area_um2,41824.3
ittiri_cfr,die_area_um2,43658.9
ittiri_cfr,excepted_endpoints,350
ittiri_cfr,exceptions,16
ittiri_cfr,hold_slack_ns,0.009686
ittiri_cfr,max_delays_ns,0.9434
ittiri_cfr,period_ns,0.9434
ittiri_cfr,power_mw,105.246
ittiri_cfr,setup_slack_ns,0.021601
ittiri_cfr,synth_cells,70364
ittiri_cfr,timed_endpoints,39999
ittiri_cfr,wire_length_um,511364
ittiri_cfr-eco,bench_symbol_cycles,30543
ittiri_cfr-eco,bench_worst_symbol_cycles,36433
ittiri_cfr-eco,cell_area_um2,10943.2
ittiri_cfr-eco,core_area_um2,41824.3
ittiri_cfr-eco,die_area_um2,43658.9
ittiri_cfr-eco,excepted_endpoints,350
ittiri_cfr-eco,exceptions,16
ittiri_cfr-eco,hold_slack_ns,0.009686
ittiri_cfr-eco,max_delays_ns,0.9434
ittiri_cfr-eco,period_ns,0.9434
ittiri_cfr-eco,power_mw,105.25
ittiri_cfr-eco,setup_slack_ns,0.021601
ittiri_cfr-eco,synth_cells,70364
ittiri_cfr-eco,timed_endpoints,39999
ittiri_cfr-eco,wire_length_um,513517
