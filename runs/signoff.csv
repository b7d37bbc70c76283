name,figure,value
hawea_dbg,bench_bank_records_per_mclk,3.626
hawea_dbg,bench_records_per_cycle,4
hawea_dbg,bench_stop_latency_ns,8.113
hawea_dbg,bench_stop_latency_of_bound,0.705
hawea_dbg,bench_workload_end_ns,3788.38
hawea_dbg,bench_workload_start_ns,2288.38
hawea_dbg,cell_area_um2,9464.14
hawea_dbg,core_area_um2,29262.6
hawea_dbg,die_area_um2,31390.2
hawea_dbg,excepted_endpoints,3201
hawea_dbg,exceptions,24
hawea_dbg,hold_slack_ns,0.002977
hawea_dbg,max_delays_ns,12.238
hawea_dbg,period_ns,0.938
hawea_dbg,power_mw,75.0623
hawea_dbg,setup_slack_ns,0.075575
hawea_dbg,standard_cell_power_mw,14.5076
hawea_dbg,synth_cells,54485
hawea_dbg,timed_endpoints,50396
hawea_dbg,wire_length_um,523892
hawea_dbg_1200,bench_bank_records_per_mclk,3.332
hawea_dbg_1200,bench_records_per_cycle,4
hawea_dbg_1200,bench_stop_latency_ns,8.869
hawea_dbg_1200,bench_stop_latency_of_bound,0.729
hawea_dbg_1200,bench_workload_end_ns,3748.38
hawea_dbg_1200,bench_workload_start_ns,2248.38
hawea_dbg_1200,cell_area_um2,9464.14
hawea_dbg_1200,core_area_um2,29262.6
hawea_dbg_1200,die_area_um2,31390.2
hawea_dbg_1200,excepted_endpoints,3201
hawea_dbg_1200,exceptions,24
hawea_dbg_1200,hold_slack_ns,0.002977
hawea_dbg_1200,max_delays_ns,12.133
hawea_dbg_1200,period_ns,0.833
hawea_dbg_1200,power_mw,79.8332
hawea_dbg_1200,setup_slack_ns,0.049188
hawea_dbg_1200,standard_cell_power_mw,15.2802
hawea_dbg_1200,synth_cells,54485
hawea_dbg_1200,timed_endpoints,50396
hawea_dbg_1200,wire_length_um,523892
hawea_dbg_metal,bench_bank_records_per_mclk,3.626
hawea_dbg_metal,bench_records_per_cycle,4
hawea_dbg_metal,bench_stop_latency_ns,8.113
hawea_dbg_metal,bench_stop_latency_of_bound,0.705
hawea_dbg_metal,bench_workload_end_ns,3788.38
hawea_dbg_metal,bench_workload_start_ns,2288.38
hawea_dbg_metal,cell_area_um2,9327.61
hawea_dbg_metal,core_area_um2,29262.6
hawea_dbg_metal,die_area_um2,31390.2
hawea_dbg_metal,excepted_endpoints,3124
hawea_dbg_metal,exceptions,22
hawea_dbg_metal,hold_slack_ns,0.002676
hawea_dbg_metal,max_delays_ns,11.938
hawea_dbg_metal,period_ns,0.938
hawea_dbg_metal,power_mw,74.4603
hawea_dbg_metal,setup_slack_ns,0.063345
hawea_dbg_metal,standard_cell_power_mw,13.9013
hawea_dbg_metal,synth_cells,54252
hawea_dbg_metal,timed_endpoints,49744
hawea_dbg_metal,wire_length_um,511503
hawea_dbg_metal_1200,bench_bank_records_per_mclk,3.332
hawea_dbg_metal_1200,bench_records_per_cycle,4
hawea_dbg_metal_1200,bench_stop_latency_ns,8.869
hawea_dbg_metal_1200,bench_stop_latency_of_bound,0.729
hawea_dbg_metal_1200,bench_workload_end_ns,3748.38
hawea_dbg_metal_1200,bench_workload_start_ns,2248.38
hawea_dbg_metal_1200,cell_area_um2,9327.61
hawea_dbg_metal_1200,core_area_um2,29262.6
hawea_dbg_metal_1200,die_area_um2,31390.2
hawea_dbg_metal_1200,excepted_endpoints,3124
hawea_dbg_metal_1200,exceptions,22
hawea_dbg_metal_1200,hold_slack_ns,0.002676
hawea_dbg_metal_1200,max_delays_ns,11.833
hawea_dbg_metal_1200,period_ns,0.833
hawea_dbg_metal_1200,power_mw,79.2192
hawea_dbg_metal_1200,setup_slack_ns,0.040075
hawea_dbg_metal_1200,standard_cell_power_mw,14.6628
hawea_dbg_metal_1200,synth_cells,54252
hawea_dbg_metal_1200,timed_endpoints,49744
hawea_dbg_metal_1200,wire_length_um,511503
