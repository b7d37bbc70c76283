name,figure,value
hawea_dbg,bench_bank_records_per_mclk,3.626
hawea_dbg,bench_records_per_cycle,4
hawea_dbg,bench_stop_latency_ns,8.734
hawea_dbg,bench_stop_latency_of_bound,0.698
hawea_dbg,bench_workload_end_ns,3784.63
hawea_dbg,bench_workload_start_ns,2284.63
hawea_dbg,cell_area_um2,9172.66
hawea_dbg,core_area_um2,29262.6
hawea_dbg,die_area_um2,31390.2
hawea_dbg,excepted_endpoints,3124
hawea_dbg,exceptions,22
hawea_dbg,hold_slack_ns,0.002746
hawea_dbg,max_delays_ns,11.938
hawea_dbg,period_ns,0.938
hawea_dbg,power_mw,79.76
hawea_dbg,setup_slack_ns,0.080949
hawea_dbg,synth_cells,53513
hawea_dbg,timed_endpoints,49516
hawea_dbg,wire_length_um,508272
