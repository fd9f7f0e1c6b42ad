name,figure,value
pseq,bench_feedback_latency_cycles,12
pseq,bench_readout_cycles_per_sample,2
pseq,bench_workload_end_ns,75843.3
pseq,bench_workload_start_ns,72521.1
pseq,synth_cells,67927
