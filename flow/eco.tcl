# PSEQ timing ECO on the routed database

set build_dir build/pseq
if {[info exists ::env(PSEQ_BUILD)]} {
  set build_dir $::env(PSEQ_BUILD)
}
set flow_dir [file dirname [info script]]

read_db $build_dir/route/pseq.odb
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/pseq_func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $flow_dir/fences.tcl
set block [ord::get_db_block]
file mkdir $build_dir/eco

# Routing layers as in the global and detailed routes
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.10

# Read the sign-off extraction of the routed wires
# The sign-off tool's own SPEF of each corner is read, since OpenROAD's
# extraction read the lanes' worst path 77 ps better than sign-off did, and
# extract_parasitics also drops the router's patches from the database.
set spef_dir $::env(PSEQ_ECO_SPEF_DIR)
foreach corner $::pseq_corners {
  set spef [glob -nocomplain $spef_dir/$corner.spef $spef_dir/[string toupper $corner].spef]
  if {[llength $spef] != 1} {
    error "no single SPEF for corner $corner in $spef_dir"
  }
  read_spef -corner $corner [lindex $spef 0]
}
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair what extraction shows
# Only new, resized and moved cells may move: the others are locked while
# the legalizer runs, and placed again after it. Fence joining comes first,
# since it may move a cell into its region. Pin swaps and buffer removal
# are left out, since they rewire nets without a new or resized cell to
# mark them for routing again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_buffer_removal
# The kit's delay cells serve hold repair alone
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
pseq_join_fences
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO cells free to move: [expr {[llength [$block getInsts]] - [llength $locked]}]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed
# A net keeps its old wires through the repair, so a net on a new, resized
# or moved cell, or one that repair split, is routed again from scratch.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets to route again: [dict size $changed]"
# The few changed nets may leave local overflow, which the detailed route
# resolves; it reports any that it cannot.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/eco/congestion.rpt

# Route the changed nets
detailed_route \
  -output_drc $build_dir/eco/drc.rpt -verbose 1
check_antennas -report_file $build_dir/eco/antenna.rpt
if {![design_is_routed]} {
  write_db $build_dir/eco/pseq_failed.odb
  error "the design has unrouted nets"
}
global_connect
write_db $build_dir/eco/pseq.odb
