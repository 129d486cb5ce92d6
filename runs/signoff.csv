name,figure,value
frs,bench_latency_cycles,13
frs,bench_rate_permille,1000
frs,cell_area_um2,15665.1
frs,core_area_um2,64811.2
frs,die_area_um2,65938.3
frs,excepted_endpoints,980
frs,exceptions,10
frs,hold_slack_ns,0.003302
frs,max_delays_ns,16
frs,period_ns,1
frs,power_mw,54.9952
frs,setup_slack_ns,0.006959
frs,synth_cells,85614
frs,timed_endpoints,123447
frs,wire_length_um,876872
