name,figure,value
embarras_lin,bench_cycles,18408
embarras_lin,bench_latency_cycles,4
embarras_lin,bench_samples_per_cycle,8
embarras_lin,bench_tx_latency_cycles,2
embarras_lin,cell_area_um2,6914.86
embarras_lin,core_area_um2,15021
embarras_lin,die_area_um2,16167.6
embarras_lin,excepted_endpoints,6166
embarras_lin,exceptions,25
embarras_lin,hold_slack_ns,0.004018
embarras_lin,max_delays_ns,3.40422
embarras_lin,period_ns,0.90422
embarras_lin,power_mw,97.3622
embarras_lin,setup_slack_ns,0.022324
embarras_lin,synth_cells,44131
embarras_lin,timed_endpoints,33787
embarras_lin,wire_length_um,260542
embarras_lin_1228,bench_cycles,19108
embarras_lin_1228,bench_latency_cycles,4
embarras_lin_1228,bench_samples_per_cycle,8
embarras_lin_1228,bench_tx_latency_cycles,2
embarras_lin_1228,cell_area_um2,7158.47
embarras_lin_1228,core_area_um2,15021
embarras_lin_1228,die_area_um2,16167.6
embarras_lin_1228,excepted_endpoints,6678
embarras_lin_1228,exceptions,25
embarras_lin_1228,hold_slack_ns,0.008253
embarras_lin_1228,max_delays_ns,3.3138
embarras_lin_1228,period_ns,0.8138
embarras_lin_1228,power_mw,109.153
embarras_lin_1228,setup_slack_ns,0.018997
embarras_lin_1228,synth_cells,44382
embarras_lin_1228,timed_endpoints,34331
embarras_lin_1228,wire_length_um,268680
embarras_lin_saturation,bench_cycles,18408
embarras_lin_saturation,bench_latency_cycles,4
embarras_lin_saturation,bench_samples_per_cycle,8
embarras_lin_saturation,bench_tx_latency_cycles,2
embarras_lin_saturation,cell_area_um2,7012.53
embarras_lin_saturation,core_area_um2,15021
embarras_lin_saturation,die_area_um2,16167.6
embarras_lin_saturation,excepted_endpoints,6678
embarras_lin_saturation,exceptions,25
embarras_lin_saturation,hold_slack_ns,0.006721
embarras_lin_saturation,max_delays_ns,3.40422
embarras_lin_saturation,period_ns,0.90422
embarras_lin_saturation,power_mw,97.7304
embarras_lin_saturation,setup_slack_ns,0.016492
embarras_lin_saturation,synth_cells,44382
embarras_lin_saturation,timed_endpoints,34331
embarras_lin_saturation,wire_length_um,266583
