name,figure,value
dpe,bench_hit_latency_cycles,7
dpe,bench_sector_cycles,128
dpe,cell_area_um2,875974
dpe,core_area_um2,4.82044e+06
dpe,die_area_um2,5.0549e+06
dpe,excepted_endpoints,1332
dpe,exceptions,14
dpe,hold_slack_ns,0.025898
dpe,max_delays_ns,48.333
dpe,period_ns,8.333
dpe,power_mw,45.22
dpe,setup_slack_ns,0.098788
dpe,synth_cells,34131
dpe,timed_endpoints,28380
dpe,wire_length_um,7.13941e+06
