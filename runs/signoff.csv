name,figure,value
knickpoint_tl,bench_banks_peak_at_mc,256
knickpoint_tl,bench_banks_peak_entries,288
knickpoint_tl,bench_cmd_latency_cycles,6
knickpoint_tl,bench_rsp_latency_cycles,5
knickpoint_tl,bench_rx_flits_per_cycle,1
knickpoint_tl,bench_tx_flits_per_cycle,1
knickpoint_tl,cell_area_um2,15955
knickpoint_tl,core_area_um2,52970.9
knickpoint_tl,die_area_um2,53990.3
knickpoint_tl,excepted_endpoints,4188
knickpoint_tl,exceptions,16
knickpoint_tl,hold_slack_ns,0.001838
knickpoint_tl,max_delays_ns,0.7407
knickpoint_tl,period_ns,0.7407
knickpoint_tl,power_mw,101.606
knickpoint_tl,setup_slack_ns,0.032014
knickpoint_tl,synth_cells,80023
knickpoint_tl,timed_endpoints,98223
knickpoint_tl,wire_length_um,1.29104e+06
knickpoint_tl_a1,bench_banks_peak_at_mc,256
knickpoint_tl_a1,bench_banks_peak_entries,288
knickpoint_tl_a1,bench_cmd_latency_cycles,6
knickpoint_tl_a1,bench_rsp_latency_cycles,5
knickpoint_tl_a1,bench_rx_flits_per_cycle,1
knickpoint_tl_a1,bench_tx_flits_per_cycle,1
knickpoint_tl_a1,cell_area_um2,15237.6
knickpoint_tl_a1,core_area_um2,52970.9
knickpoint_tl_a1,die_area_um2,53990.3
knickpoint_tl_a1,hold_slack_ns,0.001791
knickpoint_tl_a1,period_ns,0.7407
knickpoint_tl_a1,power_mw,97.587
knickpoint_tl_a1,setup_slack_ns,0.021003
knickpoint_tl_a1,synth_cells,75782
knickpoint_tl_a1,wire_length_um,1.19227e+06
knickpoint_tl_eco,bench_banks_peak_at_mc,256
knickpoint_tl_eco,bench_banks_peak_entries,288
knickpoint_tl_eco,bench_cmd_latency_cycles,6
knickpoint_tl_eco,bench_rsp_latency_cycles,5
knickpoint_tl_eco,bench_rx_flits_per_cycle,1
knickpoint_tl_eco,bench_tx_flits_per_cycle,1
knickpoint_tl_eco,cell_area_um2,15982.7
knickpoint_tl_eco,core_area_um2,52970.9
knickpoint_tl_eco,die_area_um2,53990.3
knickpoint_tl_eco,excepted_endpoints,4188
knickpoint_tl_eco,exceptions,16
knickpoint_tl_eco,hold_slack_ns,0.003003
knickpoint_tl_eco,max_delays_ns,0.7407
knickpoint_tl_eco,period_ns,0.7407
knickpoint_tl_eco,power_mw,102.934
knickpoint_tl_eco,setup_slack_ns,0.019622
knickpoint_tl_eco,synth_cells,80023
knickpoint_tl_eco,timed_endpoints,98223
knickpoint_tl_eco,wire_length_um,1.29204e+06
