name,figure,value
ittiri_cfr,bench_symbol_cycles,30543
ittiri_cfr,bench_worst_symbol_cycles,36433
ittiri_cfr,cell_area_um2,11015.3
ittiri_cfr,core_area_um2,41824.3
ittiri_cfr,die_area_um2,43658.9
ittiri_cfr,excepted_endpoints,350
ittiri_cfr,exceptions,16
ittiri_cfr,hold_slack_ns,0.008494
ittiri_cfr,max_delays_ns,0.9434
ittiri_cfr,period_ns,0.9434
ittiri_cfr,power_mw,106.097
ittiri_cfr,setup_slack_ns,0.032552
ittiri_cfr,synth_cells,71991
ittiri_cfr,timed_endpoints,40207
ittiri_cfr,wire_length_um,537086
ittiri_cfr-compact,bench_symbol_cycles,30543
ittiri_cfr-compact,bench_worst_symbol_cycles,36433
ittiri_cfr-compact,cell_area_um2,10772.2
ittiri_cfr-compact,core_area_um2,35043.4
ittiri_cfr-compact,die_area_um2,36724.5
ittiri_cfr-compact,excepted_endpoints,350
ittiri_cfr-compact,exceptions,16
ittiri_cfr-compact,hold_slack_ns,0.007649
ittiri_cfr-compact,max_delays_ns,0.9434
ittiri_cfr-compact,period_ns,0.9434
ittiri_cfr-compact,power_mw,106.267
ittiri_cfr-compact,setup_slack_ns,0.039001
ittiri_cfr-compact,synth_cells,69016
ittiri_cfr-compact,timed_endpoints,40199
ittiri_cfr-compact,wire_length_um,533879
ittiri_cfr-eco,bench_symbol_cycles,30543
ittiri_cfr-eco,bench_worst_symbol_cycles,36433
ittiri_cfr-eco,cell_area_um2,11016.8
ittiri_cfr-eco,core_area_um2,41824.3
ittiri_cfr-eco,die_area_um2,43658.9
ittiri_cfr-eco,excepted_endpoints,350
ittiri_cfr-eco,exceptions,16
ittiri_cfr-eco,hold_slack_ns,0.008494
ittiri_cfr-eco,max_delays_ns,0.9434
ittiri_cfr-eco,period_ns,0.9434
ittiri_cfr-eco,power_mw,106.1
ittiri_cfr-eco,setup_slack_ns,0.032552
ittiri_cfr-eco,synth_cells,71991
ittiri_cfr-eco,timed_endpoints,40207
ittiri_cfr-eco,wire_length_um,539032
ittiri_cfr-fast,bench_symbol_cycles,30543
ittiri_cfr-fast,bench_worst_symbol_cycles,36433
ittiri_cfr-fast,cell_area_um2,11336.1
ittiri_cfr-fast,core_area_um2,41824.3
ittiri_cfr-fast,die_area_um2,43658.9
ittiri_cfr-fast,excepted_endpoints,350
ittiri_cfr-fast,exceptions,16
ittiri_cfr-fast,hold_slack_ns,0.010069
ittiri_cfr-fast,max_delays_ns,1.7767
ittiri_cfr-fast,period_ns,0.8333
ittiri_cfr-fast,power_mw,121.12
ittiri_cfr-fast,setup_slack_ns,0.020778
ittiri_cfr-fast,synth_cells,73823
ittiri_cfr-fast,timed_endpoints,40217
ittiri_cfr-fast,wire_length_um,550907
ittiri_cfr-metal,bench_symbol_cycles,30543
ittiri_cfr-metal,bench_worst_symbol_cycles,36433
ittiri_cfr-metal,cell_area_um2,11015.3
ittiri_cfr-metal,core_area_um2,41824.3
ittiri_cfr-metal,die_area_um2,43658.9
ittiri_cfr-metal,excepted_endpoints,350
ittiri_cfr-metal,exceptions,16
ittiri_cfr-metal,hold_slack_ns,0.008508
ittiri_cfr-metal,max_delays_ns,0.9434
ittiri_cfr-metal,period_ns,0.9434
ittiri_cfr-metal,power_mw,106.104
ittiri_cfr-metal,setup_slack_ns,0.032552
ittiri_cfr-metal,synth_cells,73093
ittiri_cfr-metal,timed_endpoints,40209
ittiri_cfr-metal,wire_length_um,539262
