name,figure,value
afyon_cabac,bench_batch_cycles,12
afyon_cabac,bench_busy_end_ns,1403.6
afyon_cabac,bench_busy_start_ns,564.6
afyon_cabac,bench_latency_cycles,20
afyon_cabac,cell_area_um2,1823.56
afyon_cabac,core_area_um2,185453
afyon_cabac,die_area_um2,197028
afyon_cabac,energy_pj,114.969
afyon_cabac,excepted_endpoints,1018
afyon_cabac,exceptions,26
afyon_cabac,hold_slack_ns,0.011526
afyon_cabac,logic_energy_pj,3.76668
afyon_cabac,max_delays_ns,0.833
afyon_cabac,period_ns,0.833
afyon_cabac,power_mw,138.017
afyon_cabac,setup_slack_ns,0.016361
afyon_cabac,synth_cells,4729
afyon_cabac,timed_endpoints,13772
afyon_cabac,wire_length_um,505237
afyon_cabac-base_eco,bench_batch_cycles,12
afyon_cabac-base_eco,bench_busy_end_ns,1599.4
afyon_cabac-base_eco,bench_busy_start_ns,634
afyon_cabac-base_eco,bench_latency_cycles,20
afyon_cabac-base_eco,cell_area_um2,1824.72
afyon_cabac-base_eco,core_area_um2,185453
afyon_cabac-base_eco,die_area_um2,197028
afyon_cabac-base_eco,excepted_endpoints,1018
afyon_cabac-base_eco,exceptions,26
afyon_cabac-base_eco,hold_slack_ns,0.009198
afyon_cabac-base_eco,logic_power_mw,3.88246
afyon_cabac-base_eco,max_delays_ns,0.952
afyon_cabac-base_eco,period_ns,0.952
afyon_cabac-base_eco,power_mw,125.364
afyon_cabac-base_eco,setup_slack_ns,0.038353
afyon_cabac-base_eco,synth_cells,4815
afyon_cabac-base_eco,timed_endpoints,13772
afyon_cabac-base_eco,wire_length_um,511661
afyon_cabac-refit,bench_batch_cycles,12
afyon_cabac-refit,bench_busy_end_ns,1403.6
afyon_cabac-refit,bench_busy_start_ns,564.6
afyon_cabac-refit,bench_latency_cycles,20
afyon_cabac-refit,cell_area_um2,1823.56
afyon_cabac-refit,core_area_um2,185453
afyon_cabac-refit,die_area_um2,186891
afyon_cabac-refit,energy_pj,114.968
afyon_cabac-refit,excepted_endpoints,1018
afyon_cabac-refit,exceptions,26
afyon_cabac-refit,hold_slack_ns,0.010408
afyon_cabac-refit,logic_energy_pj,3.76625
afyon_cabac-refit,max_delays_ns,0.833
afyon_cabac-refit,period_ns,0.833
afyon_cabac-refit,power_mw,138.017
afyon_cabac-refit,setup_slack_ns,0.018696
afyon_cabac-refit,synth_cells,4729
afyon_cabac-refit,timed_endpoints,13772
afyon_cabac-refit,wire_length_um,504174
afyon_cabac-refit_eco,bench_batch_cycles,12
afyon_cabac-refit_eco,bench_busy_end_ns,1599.4
afyon_cabac-refit_eco,bench_busy_start_ns,634
afyon_cabac-refit_eco,bench_latency_cycles,20
afyon_cabac-refit_eco,cell_area_um2,1824.72
afyon_cabac-refit_eco,core_area_um2,185453
afyon_cabac-refit_eco,die_area_um2,186891
afyon_cabac-refit_eco,excepted_endpoints,1018
afyon_cabac-refit_eco,exceptions,26
afyon_cabac-refit_eco,hold_slack_ns,0.009198
afyon_cabac-refit_eco,logic_power_mw,3.88193
afyon_cabac-refit_eco,max_delays_ns,0.952
afyon_cabac-refit_eco,period_ns,0.952
afyon_cabac-refit_eco,power_mw,125.364
afyon_cabac-refit_eco,setup_slack_ns,0.038353
afyon_cabac-refit_eco,synth_cells,4815
afyon_cabac-refit_eco,timed_endpoints,13772
afyon_cabac-refit_eco,wire_length_um,510602
cabac_lane,bench_batch_cycles,12
cabac_lane,bench_busy_end_ns,1403.6
cabac_lane,bench_busy_start_ns,564.6
cabac_lane,bench_latency_cycles,20
cabac_lane,cell_area_um2,7726.45
cabac_lane,core_area_um2,16412.6
cabac_lane,die_area_um2,16690.9
cabac_lane,excepted_endpoints,0
cabac_lane,exceptions,2
cabac_lane,hold_slack_ns,0.002395
cabac_lane,logic_energy_pj,4.95379
cabac_lane,period_ns,0.833
cabac_lane,power_mw,16.687
cabac_lane,setup_slack_ns,0.027724
cabac_lane,synth_cells,34296
cabac_lane,timed_endpoints,51786
cabac_lane,wire_length_um,456084
