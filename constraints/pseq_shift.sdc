# PSEQ scan shift mode

# Clocks
# The tester drives both clock pins at 100 MHz from one source, so the two
# clocks are timed together in this mode.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Hold scan on
# scan_en selects the scan input of every flop and opens every clock gate
# for the whole of shift.
set_case_analysis 1 [get_ports scan_en]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs
# The SRAM models have a typical view only, so their delays get 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports nbr_result_out*]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains
# The tester drives and samples the chains a fifth of the period from the edge.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Core clock ports
# The functional ports keep still during shift and get a fifth of the
# tester period each way.
set core_inputs [get_ports {ddc_sample* ddc_strobe* nbr_result_in* nbr_timer_sync}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {duc_sample* duc_phase* duc_amp* duc_valid* nbr_result_out*}]
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring clock ports
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Reset pins
set reset_inputs [get_ports {core_rst_n ring_rst_n}]

# Both resets are asynchronous at the pin and enter a two-flop synchronizer in
# their own domain, so the wire to the first stage keeps the functional bound
# of one core period.
set_max_delay 889 -ignore_clock_latency -from $reset_inputs

# A hold check on an asynchronous pin has no meaning.
set_false_path -hold -from $reset_inputs

# Ring flops to core data pins
# scan_en holds every scan flop on its scan input for the whole of shift, so
# no flop captures what arrives at its D pin, and the scan shift simulation
# loads every chain with no bit taken from D. The ring tree is about 300 ps
# shorter than the core tree, so a hold check from a ring flop to a core
# flop's D pin would only ask for delay cells on functional paths. The ring
# domain is the ring node and the ring reset synchronizer. The ring input
# ports, the scan inputs and the lockup latches keep their hold checks.
set ring_clock_pins {}
set core_data_pins {}
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  set name [get_full_name $flop]
  if {[string match u_ring_node/* $name] || [string match u_ring_rst_sync/* $name]} {
    lappend ring_clock_pins [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
  } else {
    lappend core_data_pins [get_pins -of_objects $flop -filter "lib_pin_name == D"]
  }
}
set_false_path -hold -from $ring_clock_pins -to $core_data_pins
