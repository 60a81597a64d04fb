name,figure,value
afyon_cabac,bench_batch_cycles,12
afyon_cabac,bench_busy_end_ns,1599.4
afyon_cabac,bench_busy_start_ns,634
afyon_cabac,bench_latency_cycles,20
afyon_cabac,cell_area_um2,1762.72
afyon_cabac,core_area_um2,185453
afyon_cabac,die_area_um2,197028
afyon_cabac,excepted_endpoints,1018
afyon_cabac,exceptions,26
afyon_cabac,hold_slack_ns,0.007332
afyon_cabac,logic_power_mw,3.83724
afyon_cabac,max_delays_ns,0.952
afyon_cabac,period_ns,0.952
afyon_cabac,power_mw,126.775
afyon_cabac,setup_slack_ns,0.041131
afyon_cabac,synth_cells,4748
afyon_cabac,timed_endpoints,13772
afyon_cabac,wire_length_um,516604
afyon_cabac-refit,bench_batch_cycles,12
afyon_cabac-refit,bench_busy_end_ns,1599.4
afyon_cabac-refit,bench_busy_start_ns,634
afyon_cabac-refit,bench_latency_cycles,20
afyon_cabac-refit,cell_area_um2,1762.72
afyon_cabac-refit,core_area_um2,185453
afyon_cabac-refit,die_area_um2,186891
afyon_cabac-refit,excepted_endpoints,1018
afyon_cabac-refit,exceptions,26
afyon_cabac-refit,hold_slack_ns,0.007332
afyon_cabac-refit,logic_power_mw,3.83676
afyon_cabac-refit,max_delays_ns,0.952
afyon_cabac-refit,period_ns,0.952
afyon_cabac-refit,power_mw,126.774
afyon_cabac-refit,setup_slack_ns,0.043467
afyon_cabac-refit,synth_cells,4748
afyon_cabac-refit,timed_endpoints,13772
afyon_cabac-refit,wire_length_um,515542
cabac_lane,bench_batch_cycles,12
cabac_lane,bench_busy_end_ns,1599.4
cabac_lane,bench_busy_start_ns,634
cabac_lane,bench_latency_cycles,20
cabac_lane,cell_area_um2,7603.5
cabac_lane,core_area_um2,16412.6
cabac_lane,die_area_um2,16690.9
cabac_lane,excepted_endpoints,0
cabac_lane,exceptions,2
cabac_lane,hold_slack_ns,0.001018
cabac_lane,logic_power_mw,5.42578
cabac_lane,period_ns,0.952
cabac_lane,power_mw,15.3672
cabac_lane,setup_slack_ns,0.022114
cabac_lane,synth_cells,33646
cabac_lane,timed_endpoints,51792
cabac_lane,wire_length_um,474837
