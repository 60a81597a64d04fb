name,figure,value
cabac_lane,bench_batch_cycles,12
cabac_lane,bench_busy_end_ns,1599.4
cabac_lane,bench_busy_start_ns,634
cabac_lane,bench_latency_cycles,20
cabac_lane,cell_area_um2,7962.07
cabac_lane,core_area_um2,16412.6
cabac_lane,die_area_um2,16690.9
cabac_lane,excepted_endpoints,0
cabac_lane,exceptions,2
cabac_lane,hold_slack_ns,0.000473
cabac_lane,period_ns,0.952
cabac_lane,power_mw,18.6914
cabac_lane,setup_slack_ns,0.022229
cabac_lane,synth_cells,36887
cabac_lane,timed_endpoints,51748
cabac_lane,wire_length_um,464941
