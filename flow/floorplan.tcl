# PSEQ floorplan

set build_dir build/pseq
if {[info exists ::env(PSEQ_BUILD)]} {
  set build_dir $::env(PSEQ_BUILD)
}

# Read the kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
source [file join [file dirname [info script]] libraries.tcl]

# Read the netlist
read_verilog $build_dir/synth/pseq.v
link_design pseq
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap flops for scan flops
# SDFH behaves as DFFHQN while SE is low. SI stays open until the chains are
# stitched after global placement.
set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set flop_name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $flop_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Add up cell and macro area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Size the core
# The outline is fixed at RTL freeze, in whole sites and rows (PSEQ
# specification, section Size and outline). The core is 2,987 sites wide and
# 796 rows tall, near 3 wide by 4 tall, and the pin margin is 20 sites on the
# east and west edges and 4 rows on the north and south edges.
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_width [expr {2987 * $site_width}]
set core_height [expr {796 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Report the starting utilization
set utilization [expr {($cell_area + $macro_area) * $dbu * $dbu / (double($core_width) * $core_height)}]
puts [format "Starting utilization %.2f%%" [expr {100 * $utilization}]]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin_x] [microns $margin_y] \
    [microns [expr {$margin_x + $core_width}]] [microns [expr {$margin_y + $core_height}]]]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" [microns $core_width] [microns $core_height] \
  [microns $die_width] [microns $die_height]]

# Make the routing tracks
source $platform_dir/openRoad/make_tracks.tcl

# Keep signals on M2 to M7
# M1 carries only cell pins and rails, and M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M2-M7

# Tie cells
# One tie cell a load keeps the constant nets short.
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/pseq.odb
