# PSEQ macro placement and frame region

set build_dir build/pseq
if {[info exists ::env(PSEQ_BUILD)]} {
  set build_dir $::env(PSEQ_BUILD)
}

read_db $build_dir/floorplan/pseq.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the core box in microns
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_y1 - $core_y0}]
set core_middle [expr {($core_y0 + $core_y1) / 2}]

# Add up the cell area of the instances whose names match a pattern
proc cell_area {pattern} {
  global block dbu
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp $pattern [$inst getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# Find a macro by the instance name of its wrapper
proc macro {wrapper} {
  global block
  set inst [$block findInst $wrapper/u_mem]
  if {$inst eq "NULL"} {
    error "no macro under $wrapper"
  }
  return $inst
}

# Size the bands from their logic
# Each band is as wide as its cells need at the planned band density, spread
# over the full core height, and never narrower than a few rows of buffers.
set band_density 0.6
set lane_area [cell_area {^(gen_lane\\\[\d+\\\]\.u_lane|u_window\d)/}]
set envelope_area [cell_area {^gen_ch\\\[\d+\\\]\.u_env/}]
set lane_band [expr {max(8.0, $lane_area / $band_density / $core_height)}]
set east_strip [expr {max(8.0, 0.6 * $envelope_area / $band_density / $core_height)}]
set store_channel [expr {max(6.0, 0.4 * $envelope_area / $band_density / $core_height)}]
puts [format "Lane band %.1f um, store channel %.1f um, east strip %.1f um" $lane_band $store_channel $east_strip]

# Keep-out around every macro
# Rows within the halo are cut when the taps go in, so no cell sits against
# an SRAM edge, and the pin edge keeps room for its hold buffers next to it.
set halo 2.0
set gap [expr {2 * $halo + 1.0}]

# Place a macro with its lower left corner at x y
proc place {wrapper x y orientation} {
  global halo dbu
  set inst [macro $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  $inst setPlacementStatus LOCKED
}

# Centre a macro of height h in the north or south half
proc half_y {half height} {
  global core_y0 core_height core_middle
  set offset [expr {($core_height / 2 - $height) / 2}]
  if {$half eq "north"} {
    return [expr {$core_middle + $offset}]
  }
  return [expr {$core_y0 + $offset}]
}

# Weight stores, west band
# Unflipped, their pins face west into the lanes.
set wide_master [[macro u_wgt_store0] getMaster]
set wide_width [expr {double([$wide_master getWidth]) / $dbu}]
set wide_height [expr {double([$wide_master getHeight]) / $dbu}]
set weight_x [expr {$core_x0 + $lane_band}]
place u_wgt_store0 $weight_x [half_y north $wide_height] R0
place u_wgt_store1 $weight_x [half_y south $wide_height] R0

# Command tables, centre band
# Mirrored, their pins face east to the queues.
set table_master [[macro u_cmd_table0] getMaster]
set table_height [expr {double([$table_master getHeight]) / $dbu}]
set table_x [expr {$weight_x + $wide_width + $gap}]
place u_cmd_table0 $table_x [half_y north $table_height] MY
place u_cmd_table1 $table_x [half_y south $table_height] MY

# Envelope stores, east band
# Two columns of two, mirrored so that their pins face east. Stores 0 and 1
# serve channels 0 to 3 and stand north.
set east_column_x [expr {$core_x1 - $east_strip - $wide_width}]
set west_column_x [expr {$east_column_x - $store_channel - $wide_width}]
place u_env_store0 $west_column_x [half_y north $wide_height] MY
place u_env_store1 $east_column_x [half_y north $wide_height] MY
place u_env_store2 $west_column_x [half_y south $wide_height] MY
place u_env_store3 $east_column_x [half_y south $wide_height] MY

# Size the frame region
# The register file and its three units get a region at 45% density, so the
# read muxes have room to route, and at most 15% of the core. It starts half
# as tall as the core and grows taller if the centre band is too narrow.
set frame_pattern {^(u_frame_rf|u_pulse_issue[01]|u_phase_update)/}
set frame_density 0.45
set core_area [expr {($core_x1 - $core_x0) * $core_height}]
set frame_area [expr {min(0.15 * $core_area, [cell_area $frame_pattern] / $frame_density)}]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set frame_x1 [expr {$west_column_x - $gap}]
set frame_room [expr {$frame_x1 - ($table_x + $table_width + 2 * $gap)}]
set frame_height [expr {min($core_height - 2 * $gap, max(0.5 * $core_height, $frame_area / $frame_room))}]
set frame_width [expr {$frame_area / $frame_height}]
puts [format "Frame region %.1f x %.1f um, %.1f%% of the core" $frame_width $frame_height [expr {100 * $frame_area / $core_area}]]
if {$frame_width > $frame_room + 0.01} {
  error [format "frame region needs %.1f um of width, the centre band has %.1f" $frame_width $frame_room]
}

# Place the frame region
# It stands between the queues and the west envelope column, centred on the
# core, with a halo's width to the column.
set frame_x0 [expr {$frame_x1 - $frame_width}]
set frame_y0 [expr {$core_middle - $frame_height / 2}]
set frame_y1 [expr {$core_middle + $frame_height / 2}]
set region [odb::dbRegion_create $block frame_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($frame_x0 * $dbu)}] [expr {round($frame_y0 * $dbu)}] \
  [expr {round($frame_x1 * $dbu)}] [expr {round($frame_y1 * $dbu)}]
set group [odb::dbGroup_create $region frame_group]
set fenced 0
foreach inst [$block getInsts] {
  if {[regexp $frame_pattern [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}
puts "Fenced $fenced cells"

# Place the router under the north pins
# Its register takes nbr_result_in within the input budget only if it sits
# next to the pins, so the router gets its own region along the north edge
# of the centre band.
set router_pattern {^u_router/}
set router_density 0.35
set router_x0 [expr {$table_x + $table_width + $gap}]
set router_x1 $frame_x1
set router_height [expr {max(2.0, [cell_area $router_pattern] / $router_density / ($router_x1 - $router_x0))}]
set router_region [odb::dbRegion_create $block router_region]
$router_region setRegionType EXCLUSIVE
odb::dbBox_create $router_region [expr {round($router_x0 * $dbu)}] [expr {round(($core_y1 - $router_height) * $dbu)}] \
  [expr {round($router_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
set router_group [odb::dbGroup_create $router_region router_group]
foreach inst [$block getInsts] {
  if {[regexp $router_pattern [$inst getName]]} {
    $router_group addInst $inst
  }
}
puts [format "Router region %.1f x %.1f um" [expr {$router_x1 - $router_x0}] $router_height]

file mkdir $build_dir/macros
write_db $build_dir/macros/pseq.odb
