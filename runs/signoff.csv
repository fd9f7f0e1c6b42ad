name,figure,value
pseq,bench_feedback_latency_cycles,12
pseq,bench_readout_cycles_per_sample,2
pseq,bench_workload_end_ns,75843.3
pseq,bench_workload_start_ns,72521.1
pseq,cell_area_um2,11235.4
pseq,core_area_um2,34666.2
pseq,die_area_um2,35483.5
pseq,die_aspect,1.32805
pseq,excepted_endpoints,973
pseq,exceptions,13
pseq,hold_slack_ns,0.00806
pseq,max_delays_ns,0.889
pseq,multicycles,3
pseq,period_ns,0.889
pseq,power_mw,42.5513
pseq,setup_slack_ns,0.007301
pseq,synth_cells,67768
pseq,timed_endpoints,47540
pseq,wire_length_um,623458
pseq-eco1,bench_feedback_latency_cycles,12
pseq-eco1,bench_readout_cycles_per_sample,2
pseq-eco1,bench_workload_end_ns,75843.3
pseq-eco1,bench_workload_start_ns,72521.1
pseq-eco1,cell_area_um2,11242.9
pseq-eco1,core_area_um2,34666.2
pseq-eco1,die_area_um2,35483.5
pseq-eco1,die_aspect,1.32805
pseq-eco1,excepted_endpoints,973
pseq-eco1,exceptions,13
pseq-eco1,hold_slack_ns,0.003746
pseq-eco1,max_delays_ns,0.889
pseq-eco1,multicycles,3
pseq-eco1,period_ns,0.889
pseq-eco1,power_mw,42.5913
pseq-eco1,setup_slack_ns,0.007301
pseq-eco1,synth_cells,67908
pseq-eco1,timed_endpoints,47540
pseq-eco1,wire_length_um,624317
