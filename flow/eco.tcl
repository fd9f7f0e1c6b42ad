# PSEQ timing ECO on the routed database

set build_dir build/pseq
if {[info exists ::env(PSEQ_BUILD)]} {
  set build_dir $::env(PSEQ_BUILD)
}
set flow_dir [file dirname [info script]]

read_db $build_dir/route/pseq.odb
# All three corners: sign-off judges clock-pin slew at TT, and in run 18
# it read data slew past its limit at TT and FF where SS met.
set ::pseq_corners {ss tt ff}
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
# Outputs of an earlier ECO in this folder would pass for this one's
foreach stale {pseq.odb pseq_unrouted.odb route_mode drc.rpt antenna.rpt} {
  file delete -force $build_dir/eco/$stale
}
foreach stale [glob -nocomplain $build_dir/eco/retry_pins_*.txt $build_dir/eco/route_*.log \
    $build_dir/eco/pseq_failed.odb] {
  file delete -force $stale
}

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
# since it may move a cell into its region.
# A cell's layout is its master's name without the threshold-voltage
# suffix, since the twins share it (flow/eco_vt.tcl).
proc pseq_layout {inst} {
  return [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [pseq_layout $inst]
}
global_route -start_incremental

# Clock nets with a slow edge at the registers
# In run 9, sign-off read a 264 ps edge at SS on one gated branch net whose
# four loads lie within 30 um of its driver: its wire had run round the
# crowded middle of the core on M5 and M6, and the branch's late clock gave
# the worst hold miss. Sign-off's clock-pin limit is 60 ps at TT on the
# clock pins of registers and SRAMs. Each clock net with such a pin above
# 60 ps here (the worst of the three corners, which is SS on these wires,
# 1 to 3 ps above TT) gets the next stronger buffer as its driver, and its
# wires are taken off below so that the router lays it again. Nets that
# drive only the tree's own buffers are left alone: run 18's ECO laid 22
# clock nets again on a 55 ps test at SS that also counted buffer inputs;
# one of them, the trunk net delaynet_50_core_clk, came back 21 um longer
# and made the hold miss at FF, and one leaf at 56.6 ps came back at
# 80.8 ps. On run 18's routed database the test at 60 ps picks the four
# leaf nets whose register pins read over 57 ps at TT.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set clock_reroute {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver NULL
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "no timing pin for $name on clock net [$net getName]"
    }
    if {![dict exists $register_clock_pins [get_full_name $pin]]} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= 60.0 || $driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  puts [format "Slow clock net %s: %.1f ps, driver %s" [$net getName] $worst $master]
  if {$master eq "BUFx12_ASAP7_75t_SL"} {
    $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  }
  lappend clock_reroute $net
}

# Late port registers
# The port budgets count from the core clock's mean arrival at its
# registers, and the port registers stand within 30 ps of it. In run 9 one
# output register arrived 32.8 ps after the mean at SS on the sign-off
# extraction. The leaf driver of each port register more than 25 ps late
# here gets the next stronger buffer, and its net is laid again below.
# Port registers are found as in flow/check_clock.tcl.
set core_pins [all_registers -clock_pins -edge_triggered -clock core_clk]
set sum 0.0
foreach pin $core_pins {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set core_mean [expr {$sum / [llength $core_pins]}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {core_rst_n ring_rst_n scan_en}} {
    lappend data_inputs $port
  }
}
set port_pins {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] \
      -filter "is_clock==1"] {
    dict set port_pins [get_full_name $pin] $pin
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 100] {
  set start [get_property $path startpoint]
  if {[get_ports -quiet [get_full_name $start]] ne ""} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock==1"] {
    dict set port_pins [get_full_name $pin] $pin
  }
}
set late_count 0
foreach pin $core_pins {
  if {![dict exists $port_pins [get_full_name $pin]]} {
    continue
  }
  set offset [expr {[get_property $pin arrival_max_rise] - $core_mean}]
  if {$offset <= 25.0} {
    continue
  }
  incr late_count
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    error "no driver on the clock net of [get_full_name $pin]"
  }
  set driver [$output getInst]
  puts [format "Late port register %s: %+.1f ps from the mean, leaf driver %s" \
    [get_full_name $pin] $offset [[$driver getMaster] getName]]
  if {[[$driver getMaster] getName] eq "BUFx12_ASAP7_75t_SL"} {
    $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    lappend clock_reroute $net
  }
}
puts [format "Core clock mean arrival %.1f ps; %d of %d port registers more than 25 ps late" \
  $core_mean $late_count [dict size $port_pins]]
puts "Clock nets to route again: [llength $clock_reroute]"

# Threshold-voltage swaps first
# They change no wire (flow/eco_vt.tcl). On run 13's routed database and
# sign-off extraction they took the failing setup endpoints from 140 to 20
# in 15 s; what they leave goes to the repair and new route below.
source $flow_dir/eco_vt.tcl
if {[worst_slack -max] < 0.0} {
  pseq_vt_swap_setup 5
}

# Long nets whose slew is set by their wire get a buffer for each group of
# loads (flow/eco_split.tcl): at least 16 loads, a worst load above 85% of
# the 320 ps limit at any corner, groups of at most 16 loads.
source $flow_dir/eco_split.tcl
set split_buffers [pseq_split_slow_nets 320.0 0.85 16 16 BUFx4f_ASAP7_75t_SL]
puts "Long-net split: $split_buffers buffers"
if {$split_buffers > 0 && [worst_slack -max] < 0.0} {
  pseq_vt_swap_setup 3
}
if {[sta::max_slew_violation_count] > 0} {
  pseq_vt_swap_slew
}
if {[worst_slack -min] < 0.0} {
  pseq_vt_slow_hold
}

# Keep the routed database when extraction shows nothing to repair
# A new route of the whole design costs more than two hours and moves every
# wire, so it runs only for a reason.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set slew_count [sta::max_slew_violation_count]
puts [format "Setup %.1f ps, hold %.1f ps, %d slew violations" $setup_slack $hold_slack $slew_count]
set setup_repair [expr {[info exists ::env(PSEQ_ECO_SETUP)] && $::env(PSEQ_ECO_SETUP) ne ""}]
if {($setup_slack >= 0.0 || !$setup_repair) && $hold_slack >= 0.0 && $slew_count == 0
    && [llength $clock_reroute] == 0 && $late_count == 0 && $split_buffers == 0} {
  global_route -end_incremental
  puts "Nothing left to repair: the routed wires are kept"
  write_db $build_dir/eco/pseq.odb
  exit
}

# Repair slew, then hold last
# Hold is repaired after every other change, with a margin for the wires
# that the route lays again. Run 18's hold moved by 9 ps at FF between the
# ECO's reading and sign-off, its worst endpoints behind one re-laid trunk net. The
# margin is the largest of 8, 6 and 4 ps that leaves at most 60 endpoints
# to repair, so that the changed nets stay few enough for the kept wiring.
repair_design -slew_margin 10 -cap_margin 10
set hold_margin 3
foreach margin {8 6 4} {
  set near [llength [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$margin / 1.0}]]]
  puts "Hold endpoints under $margin ps: $near"
  if {$near <= 60} {
    set hold_margin $margin
    break
  }
}
puts "Hold margin: $hold_margin ps"
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Repair setup only on request
# A setup repair on sign-off's SPEF is slow and fragile here: on run 13's
# routed database one pass had not finished after 20 minutes, and with a
# placement estimate under the SPEF it stopped with a segmentation fault in
# SizeUpMove. Run 12's repair, followed by a new route of the whole design,
# lost what it gained (+6.9 ps became -63.2 ps). Setup misses that the
# threshold-voltage swaps leave therefore stay for the sign-off report
# unless PSEQ_ECO_SETUP is set.
if {[info exists ::env(PSEQ_ECO_SETUP)] && $::env(PSEQ_ECO_SETUP) ne ""} {
  repair_timing -setup -setup_margin 10
}
pseq_join_fences
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [pseq_layout $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO cells free to move: [expr {[llength [$block getInsts]] - [llength $locked]}]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off the nets of new, resized and moved cells
# A net keeps its old wires through the repair. The global router's own
# record of changed nets, pin swaps and removed buffers among them, gives
# them new guides, and flow/eco_route.tcl then lays every signal net again.
set changed {}
foreach net $clock_reroute {
  dict set changed [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [pseq_layout $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
# Nets of the cells beside a changed cell
# A route on a routed database stops with DRT-1231 (a pin without an access
# point) on a cell that the repair did not touch: run 10 at a scan enable
# pin in u_frame_rf, run 23 at gen_ch[2].u_env/hold[8]/SE. Such a cell
# stands beside a new or moved one, whose shapes take its pin's access
# points. The signal nets of every cell within two sites of a changed cell
# in the same row are therefore laid again too, clock nets excepted, since
# a re-laid clock net moves the tree's timing (run 18's ECO).
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(0.108 * $dbu)}]
set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbour_nets {}
set neighbour_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [pseq_layout $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$other eq $inst || $x0 > [$box xMax] + $gap || $x1 < [$box xMin] - $gap} {
      continue
    }
    incr neighbour_cells
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
          || [dict exists $changed [$net getName]]} {
        continue
      }
      dict set neighbour_nets [$net getName] $net
    }
  }
}
puts "Cells beside changed cells: $neighbour_cells, with [dict size $neighbour_nets] more nets to lay again"
foreach net [concat [dict values $changed] [dict values $neighbour_nets]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set ::pseq_eco_changed [dict size $changed]
puts "ECO nets to route again: $::pseq_eco_changed"
# The few changed nets may leave local overflow, which the detailed route
# resolves; it reports any that it cannot.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/eco/congestion.rpt

# Route the changed nets
# The repaired, legalized database is kept, and flow/eco_route.sh routes it
# in OpenROAD processes of their own (flow/eco_route.tcl). A small ECO (300
# changed nets at most, the neighbours' nets not counted) is routed into the
# kept wiring of the other nets; a larger one lays every signal net again.
write_db $build_dir/eco/pseq_unrouted.odb
set mode [expr {$::pseq_eco_changed <= 300 ? "kept" : "full"}]
set out [open $build_dir/eco/route_mode w]
puts $out $mode
close $out
puts "ECO route mode: $mode"
