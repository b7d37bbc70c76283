name,figure,value
hawea_dbg,bench_bank_records_per_mclk,3.626
hawea_dbg,bench_records_per_cycle,4
hawea_dbg,bench_stop_latency_ns,8.734
hawea_dbg,bench_stop_latency_of_bound,0.698
hawea_dbg,bench_workload_end_ns,3784.63
hawea_dbg,bench_workload_start_ns,2284.63
hawea_dbg,cell_area_um2,9176.45
hawea_dbg,core_area_um2,29262.6
hawea_dbg,die_area_um2,31390.2
hawea_dbg,excepted_endpoints,3124
hawea_dbg,exceptions,22
hawea_dbg,hold_slack_ns,0.00182
hawea_dbg,max_delays_ns,11.938
hawea_dbg,period_ns,0.938
hawea_dbg,power_mw,79.6637
hawea_dbg,setup_slack_ns,0.051591
hawea_dbg,synth_cells,53006
hawea_dbg,timed_endpoints,49452
hawea_dbg,wire_length_um,484533
hawea_dbg_eco1,bench_bank_records_per_mclk,3.626
hawea_dbg_eco1,bench_records_per_cycle,4
hawea_dbg_eco1,bench_stop_latency_ns,8.734
hawea_dbg_eco1,bench_stop_latency_of_bound,0.698
hawea_dbg_eco1,bench_workload_end_ns,3784.63
hawea_dbg_eco1,bench_workload_start_ns,2284.63
hawea_dbg_eco1,cell_area_um2,9262.66
hawea_dbg_eco1,core_area_um2,29262.6
hawea_dbg_eco1,die_area_um2,31390.2
hawea_dbg_eco1,excepted_endpoints,3124
hawea_dbg_eco1,exceptions,22
hawea_dbg_eco1,hold_slack_ns,0.002742
hawea_dbg_eco1,max_delays_ns,11.938
hawea_dbg_eco1,period_ns,0.938
hawea_dbg_eco1,power_mw,79.9429
hawea_dbg_eco1,setup_slack_ns,0.034061
hawea_dbg_eco1,synth_cells,53513
hawea_dbg_eco1,timed_endpoints,49516
hawea_dbg_eco1,wire_length_um,551264
