# PSEQ pin placement

set build_dir build/pseq
if {[info exists ::env(PSEQ_BUILD)]} {
  set build_dir $::env(PSEQ_BUILD)
}

read_db $build_dir/macros/pseq.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Name the bits of a bus from first to last
proc bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Give a group of pins its own stretch of an edge, in order
proc pin_group {edge low high names} {
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $low $high] -pin_names $names
  set_io_pin_constraint -pin_names $names -group -order
}

# West, one eighth of the edge a lane
# Lane 0 is at the north end, so lanes 0 to 3 sit in the north half.
set lane_slice [expr {$die_height / 8}]
for {set lane 0} {$lane < 8} {incr lane} {
  set high [expr {$die_height - $lane * $lane_slice}]
  set names [concat [bits ddc_sample [expr {24 * $lane}] [expr {24 * $lane + 23}]] [bits ddc_strobe $lane $lane]]
  pin_group left [expr {$high - $lane_slice}] $high $names
}

# East, one eighth of the edge a channel
set channel_slice [expr {$die_height / 8}]
for {set channel 0} {$channel < 8} {incr channel} {
  set high [expr {$die_height - $channel * $channel_slice}]
  set names [concat \
    [bits duc_sample [expr {64 * $channel}] [expr {64 * $channel + 63}]] \
    [bits duc_phase [expr {24 * $channel}] [expr {24 * $channel + 23}]] \
    [bits duc_amp [expr {12 * $channel}] [expr {12 * $channel + 11}]] \
    [bits duc_valid $channel $channel]]
  pin_group right [expr {$high - $channel_slice}] $high $names
}

# Find the centre band between the command tables and the west envelope column
set table_box [[$block findInst u_cmd_table0/u_mem] getBBox]
set envelope_box [[$block findInst u_env_store0/u_mem] getBBox]
set centre_x0 [expr {double([$table_box xMax]) / $dbu}]
set centre_x1 [expr {double([$envelope_box xMin]) / $dbu}]
set centre_middle [expr {($centre_x0 + $centre_x1) / 2}]

# North, results and timer sync over the router
set names [concat [bits nbr_result_in 0 7] [bits nbr_result_out 0 7] nbr_timer_sync]
pin_group top $centre_x0 $centre_x1 $names

# South, clock and reset at the middle of the centre band
pin_group bottom [expr {$centre_middle - 2}] [expr {$centre_middle + 2}] {core_clk core_rst_n scan_en}

# South, ring west of them beside the ring node
set names [concat ring_clk ring_rst_n [bits ring_in_data 0 15] ring_in_valid [bits ring_out_data 0 15] ring_out_valid]
pin_group bottom $centre_x0 [expr {$centre_middle - 3}] $names

# South, one scan chain an eighth of the edge
set scan_slice [expr {$die_width / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
  set low [expr {$chain * $scan_slice}]
  pin_group bottom $low [expr {$low + $scan_slice}] [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# Place the pins on M4 at the sides and M5 at the ends
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

file mkdir $build_dir/pins
write_db $build_dir/pins/pseq.odb
