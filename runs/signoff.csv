name,figure,value
pseq,bench_feedback_latency_cycles,12
pseq,bench_readout_cycles_per_sample,2
pseq,bench_workload_end_ns,75843.3
pseq,bench_workload_start_ns,72521.1
pseq,cell_area_um2,10942.8
pseq,core_area_um2,34666.2
pseq,die_area_um2,35483.5
pseq,excepted_endpoints,717
pseq,exceptions,11
pseq,hold_slack_ns,-0.006141
pseq,max_delays_ns,0.889
pseq,period_ns,0.889
pseq,power_mw,41.8971
pseq,setup_slack_ns,-0.063205
pseq,synth_cells,68036
pseq,timed_endpoints,47090
pseq,wire_length_um,585859
