name,figure,value
rxfe,bench_latency_cycles,14
rxfe,bench_samples_per_cycle,16
rxfe,cell_area_um2,5796.16
rxfe,core_area_um2,62434.2
rxfe,die_area_um2,63548.8
rxfe,excepted_endpoints,400
rxfe,exceptions,17
rxfe,hold_slack_ns,0.005698
rxfe,logic_power_mw,28.5412
rxfe,max_delays_ns,0.941176
rxfe,period_ns,0.941176
rxfe,power_mw,173.046
rxfe,setup_slack_ns,0.016226
rxfe,synth_cells,42289
rxfe,timed_endpoints,15094
rxfe,wire_length_um,346065
rxfe_eco,bench_latency_cycles,14
rxfe_eco,bench_samples_per_cycle,16
rxfe_eco,cell_area_um2,5726.76
rxfe_eco,core_area_um2,62434.2
rxfe_eco,die_area_um2,63548.8
rxfe_eco,excepted_endpoints,400
rxfe_eco,exceptions,17
rxfe_eco,hold_slack_ns,0.003754
rxfe_eco,max_delays_ns,0.941176
rxfe_eco,period_ns,0.941176
rxfe_eco,power_mw,145.795
rxfe_eco,setup_slack_ns,0.006763
rxfe_eco,synth_cells,42104
rxfe_eco,timed_endpoints,15082
rxfe_eco,wire_length_um,332751
rxfe_trib,bench_latency_cycles,14
rxfe_trib,bench_samples_per_cycle,16
rxfe_trib,cell_area_um2,5386.14
rxfe_trib,core_area_um2,11577.3
rxfe_trib,die_area_um2,12101.3
rxfe_trib,excepted_endpoints,0
rxfe_trib,exceptions,2
rxfe_trib,hold_slack_ns,0.014257
rxfe_trib,logic_power_mw,23.283
rxfe_trib,period_ns,0.941176
rxfe_trib,power_mw,35.142
rxfe_trib,setup_slack_ns,0.018843
rxfe_trib,synth_cells,41218
rxfe_trib,timed_endpoints,10840
rxfe_trib,wire_length_um,184748
