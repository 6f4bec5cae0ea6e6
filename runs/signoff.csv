name,figure,value
dpe,bench_hit_latency_cycles,7
dpe,bench_sector_cycles,128
dpe,cell_area_um2,839804
dpe,core_area_um2,4.82044e+06
dpe,die_area_um2,5.0549e+06
dpe,excepted_endpoints,1332
dpe,exceptions,14
dpe,hold_slack_ns,0.028186
dpe,max_delays_ns,48.333
dpe,period_ns,8.333
dpe,power_mw,36.6875
dpe,setup_slack_ns,0.081991
dpe,synth_cells,34302
dpe,timed_endpoints,28380
dpe,wire_length_um,7.10276e+06
dpe_huf,bench_hit_latency_cycles,7
dpe_huf,bench_sector_cycles,128
dpe_huf,cell_area_um2,844654
dpe_huf,core_area_um2,4.82044e+06
dpe_huf,die_area_um2,5.0549e+06
dpe_huf,eco_cells,356
dpe_huf,excepted_endpoints,1332
dpe_huf,exceptions,14
dpe_huf,hold_slack_ns,0.026037
dpe_huf,max_delays_ns,48.333
dpe_huf,period_ns,8.333
dpe_huf,power_mw,37.6875
dpe_huf,setup_slack_ns,0.05381
dpe_huf,synth_cells,33948
dpe_huf,timed_endpoints,28476
dpe_huf,wire_length_um,7.19304e+06
