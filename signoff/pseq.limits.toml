# PSEQ sign-off limits, from the block's requirements
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the estimate of 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.125 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# register ring clock, 200 MHz, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# west, down-converter samples and strobes
[[timing.port]]
name = "ddc_*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# east, upconverter outputs
[[timing.port]]
name = "duc_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# north, results to and from far neighbours, timer sync
[[timing.port]]
name = "nbr_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# south, register ring on its own clock
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# every other port in every mode, clocks and resets included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# readout throughput: one sample per lane every two cycles
[[goal]]
figure = "bench_readout_cycles_per_sample"
max = 2.0

# feedback latency without contention
[[goal]]
figure = "bench_feedback_latency_cycles"
max = 12

# outline fixed at RTL freeze: the 56% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 35484

# a 4:3 rectangle, long edges east and west
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.32
max = 1.345
