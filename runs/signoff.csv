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
