# PSEQ clock tree and timing repair

set build_dir build/pseq
if {[info exists ::env(PSEQ_BUILD)]} {
  set build_dir $::env(PSEQ_BUILD)
}
set flow_dir [file dirname [info script]]

read_db $build_dir/place/pseq.odb
source $flow_dir/corners.tcl
read_sdc constraints/pseq_func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}
unset_case_analysis [get_ports scan_en]
source $flow_dir/fences.tcl
set block [ord::get_db_block]

# Clock wires
# The tree runs on M5 to M7, whose resistance is well below the platform's
# estimate for clock wires, at twice the spacing.
set_wire_rc -clock -layer M5
create_ndr -name clock_ndr -spacing {M5:M7 *2}

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their pins rejoin the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_clocks] / 2}]"

# Build the trees
# Left to itself the builder grouped the clock gates four to a buffer over
# up to 176 um and the registers up to ten over 50 um. Leaf nets that long
# gave run 11 eleven clock pins over the 60 ps slew limit (worst 76.2 ps at
# TT), so both kinds of sink get smaller groups.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -sink_clustering_max_diameter 40 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 60 \
  -buf_list {BUFx12_ASAP7_75t_SL} -root_buf BUFx12_ASAP7_75t_SL -apply_ndr none \
  -dont_use_dummy_load

# Buffer each clock pin
# The constraints drive every input from a BUFx2. On the wire from the pin
# to the tree's root in the middle of the core, that gave the core clock a
# 147 ps slew and 70 ps of delay at its pin. A strong buffer right inside
# the pin drives that wire instead.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach clock_port {core_clk ring_clk} {
  set box [[$block findBTerm $clock_port] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net $clock_port -location [list $x $y] \
    -buffer_name ${clock_port}_pin_buffer -net_name ${clock_port}_pin
}

# Put the SRAM clock pins on the register tree
# Each pin is placed below the leaf net nearest to it that the tree drives
# from the same root net without a clock gate in between.
proc leaf_nets {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[leaf_nets $out]
      }
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      incr flops
    }
  }
  if {$flops > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "leaf net [$net getName] has no driver"
}

# Each SRAM's clock pin (25 fF in the model) gets a buffer of its own beside
# the pin. Hung directly on the nearest leaf net, two SRAM pins and that
# leaf's wire to them gave run 13's sign-off nine clock pins over the 60 ps
# limit at TT: the two SRAM pins and the flops on the same leaf, up to
# 99.4 ps at an SRAM pin. The buffer's input joins the net that feeds the
# leaf buffer nearest the pin, so the SRAM is clocked one buffer below the
# same parent as that leaf's flops. Tried on run 15's tree with placement
# estimates at TT, the SRAM pins' slew fell from 27 to 100 ps to 19 to 22 ps,
# and their arrival moved by 13 ps at most.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set index 0
foreach {iterm root} $sram_clocks {
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net of [$root getName] for [[$iterm getInst] getName]"
  }
  set parent ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set parent [[[$leaf_iterm getInst] findITerm A] getNet]
    }
  }
  if {$parent eq "" || $parent eq "NULL"} {
    error "leaf net [$best getName] has no buffer with a driven input"
  }
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  # Beside the pin and outside the macro; legalization puts it on a row
  set macro_box [[$iterm getInst] getBBox]
  set x [expr {$pin_x <= [$macro_box xMin] ? $pin_x - 2 * $dbu : $pin_x}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s joins sram_clock_%d, fed from %s, which feeds the leaf buffer %.1f um away" \
    [[$iterm getInst] getName] $index [$parent getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

# Time the built tree
# The port budgets follow the registers' mean clock arrival once the tree
# is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/pseq_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Bring early port registers to the mean
# The port budgets count from the core clock's mean arrival at its
# registers. The output registers of the envelope channels sit below small
# clock gates and arrived 30 to 44 ps early, so each group of early port
# registers on one leaf net gets a buffer of its own ahead of its clock pins,
# until none is more than 15 ps early.
proc core_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock core_clk] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {core_rst_n ring_rst_n scan_en}} {
      lappend inputs $port
    }
  }
  # Each search's paths are read before the next search, which frees them
  set pins {}
  foreach search {from to} {
    if {$search eq "from"} {
      set paths [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 100]
    }
    foreach path $paths {
      set pin [get_property $path [expr {$search eq "from" ? "endpoint" : "startpoint"}]]
      if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        continue
      }
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
        dict set pins [get_full_name $clock_pin] 1
      }
    }
  }
  return [dict keys $pins]
}

set port_pins [port_register_pins]
for {set round 1} {$round <= 5} {incr round} {
  set arrivals [core_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set early {}
  foreach name $port_pins {
    if {[dict exists $arrivals $name] && [dict get $arrivals $name] < $mean - 15.0} {
      set pin [get_pins $name]
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  puts [format "Round %d: mean core clock arrival %.1f ps, %d early port registers on %d nets" \
    $round $mean [tcl::mathop::+ 0 {*}[lmap pins [dict values $early] {llength $pins}]] [dict size $early]]
  if {[dict size $early] == 0} {
    break
  }
  set index 0
  dict for {net pins} $early {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [get_nets $net] -load_pins $pins \
      -buffer_name port_clock_buffer_${round}_$index -net_name port_clock_${round}_$index
    incr index
  }
  estimate_parasitics -placement
}

# Clock buffers of fenced registers
# The tree's buffers join no region, so the legalizer put the leaf buffers
# of fenced registers outside the fence. In run 19 the leaf of the
# phase-update unit's place 9 gate stood at x = 66 um, with its twelve
# registers at x = 81 to 90 um inside the frame region (x from 71.8 um),
# and its 14.3 fF of wire, half of it on M2 to M4, took the edge from
# 10.8 ps at the driver to 61.3 ps at the farthest clock pin at TT, over
# sign-off's 60 ps. A clock buffer whose loads all belong to one region,
# directly or through other such buffers, joins that region here, so that
# the legalizer keeps it among its loads.
# The joined buffer moves to the middle of its loads' box; leaves join
# first, so a buffer above them moves to where they now stand.
proc pseq_move_to_loads {inst net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set box [$inst getBBox]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$box getDX] / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$box getDY] / 2}]
  $inst setLocation $x $y
}

proc pseq_join_clock_regions {} {
  set block [ord::get_db_block]
  set joined {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [$inst findITerm Y]
      if {$out eq "NULL"} {
        continue
      }
      set net [$out getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
        continue
      }
      set groups {}
      set outside 0
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        set group [[$iterm getInst] getGroup]
        if {$group eq "NULL"} {
          set outside 1
          break
        }
        dict set groups [$group getName] $group
      }
      if {!$outside && [dict size $groups] == 1} {
        set group [lindex [dict values $groups] 0]
        $group addInst $inst
        pseq_move_to_loads $inst $net
        dict incr joined [$group getName]
        set changed 1
      }
    }
  }
  dict for {group count} $joined {
    puts "Clock buffers joining $group: $count"
  }
  return [tcl::mathop::+ 0 {*}[dict values $joined]]
}
pseq_join_clock_regions

# Legalize the tree's buffers
pseq_join_fences
detailed_placement
estimate_parasitics -placement

# Take out delay buffers above late registers
# The builder's latency balancing adds delay buffers from its own estimate
# of each gated branch. On run 19's tree the timer read some of their
# branches far after the mean: 192 registers of one envelope channel
# 66 ps after it, and port registers up to 47.0 ps after it at SS, where
# the port budgets allow 30 ps. The branch furthest after the mean loses
# its delay buffer first, its loads joining the buffer's input net; the
# change stays only if that branch comes nearer the mean by 5 ps or more
# while no port register moves further from it (past -15 ps early) and the
# latest register comes no later. Tried on run 19's tree at SS on the
# placement estimate, nine of 21 buffers went, the port registers came to
# -17.9 to +23.3 ps of the mean, and the latest register from 430.0 to
# 394.5 ps.
# Register clock pins below a clock buffer, through buffers and clock gates
proc pseq_clock_cone {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst || ![$load isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG)} [[[$load getInst] getMaster] getName]]} {
        lappend pins {*}[pseq_clock_cone [$load getInst]]
      } else {
        lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Offsets from the mean: the port registers' extremes and the latest register
proc pseq_skew_figures {port_pins} {
  set arrivals [core_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set late -1e9
  set early 1e9
  foreach name $port_pins {
    if {[dict exists $arrivals $name]} {
      set offset [expr {[dict get $arrivals $name] - $mean}]
      set late [expr {max($late, $offset)}]
      set early [expr {min($early, $offset)}]
    }
  }
  return [list $mean $early $late [tcl::mathfunc::max {*}[dict values $arrivals]] $arrivals]
}

proc pseq_trim_delay_buffers {port_pins} {
  set block [ord::get_db_block]
  set removed 0
  set tried {}
  lassign [pseq_skew_figures $port_pins] mean early late latest arrivals
  puts [format "Port registers %+.1f to %+.1f ps from the mean %.1f ps, latest register %.1f ps" $early $late $mean $latest]
  while 1 {
    # The latest cone first: the delay buffer whose registers stand furthest after the mean
    set best ""
    set best_median 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match delaybuf_*_core_clk $name] || [dict exists $tried $name]} {
        continue
      }
      set offsets {}
      foreach pin [pseq_clock_cone $inst] {
        set full [get_full_name [get_pins $pin]]
        if {[dict exists $arrivals $full]} {
          lappend offsets [expr {[dict get $arrivals $full] - $mean}]
        }
      }
      if {[llength $offsets] == 0} {
        continue
      }
      set offsets [lsort -real $offsets]
      set median [lindex $offsets [expr {[llength $offsets] / 2}]]
      if {$median > 10.0 && $median > $best_median} {
        set best $inst
        set best_median $median
        set best_offsets $offsets
      }
    }
    if {$best eq ""} {
      break
    }
    set name [$best getName]
    dict set tried $name 1
    set master [$best getMaster]
    set location [$best getLocation]
    set orient [$best getOrient]
    set in_net [[$best findITerm A] getNet]
    set out_net [[$best findITerm Y] getNet]
    set out_name [$out_net getName]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $best} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $best
    odb::dbNet_destroy $out_net
    estimate_parasitics -placement
    lassign [pseq_skew_figures $port_pins] new_mean new_early new_late new_latest new_arrivals
    set cone_offsets {}
    foreach iterm $loads {
      foreach pin [pseq_clock_cone [$iterm getInst]] {
        set full [get_full_name [get_pins $pin]]
        if {[dict exists $new_arrivals $full]} {
          lappend cone_offsets [expr {[dict get $new_arrivals $full] - $new_mean}]
        }
      }
      set full [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {[dict exists $new_arrivals $full]} {
        lappend cone_offsets [expr {[dict get $new_arrivals $full] - $new_mean}]
      }
    }
    set cone_offsets [lsort -real $cone_offsets]
    set new_median [lindex $cone_offsets [expr {[llength $cone_offsets] / 2}]]
    set keep [expr {abs($new_median) < abs($best_median) - 5.0 && $new_late <= $late + 0.5
      && $new_early >= min($early, -15.0) && $new_latest <= $latest + 0.5}]
    puts [format "%s %s: %d registers from median %+.1f to %+.1f ps; port registers %+.1f to %+.1f ps; latest %.1f ps" \
      $name [expr {$keep ? "taken out" : "kept"}] [llength $best_offsets] $best_median $new_median $new_early $new_late $new_latest]
    if {$keep} {
      incr removed
      lassign [list $new_mean $new_early $new_late $new_latest $new_arrivals] mean early late latest arrivals
      continue
    }
    # Put the buffer back as it was
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $out_name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  return $removed
}

set trimmed [pseq_trim_delay_buffers $port_pins]
puts "Delay buffers taken out: $trimmed"

# Repair setup at the slow corner and hold at the fast one
# The hold margin covers the step from estimated to extracted wires. The
# platform bars every *xp* cell, which takes the kit's delay cells (HB)
# too; they are freed for hold repair alone, where one of them gives the
# delay of several BUFx2. In run 7, BUFx2 alone took 11,421 hold buffers.
repair_timing -setup -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
report_worst_slack -max
report_tns
report_worst_slack -min

# Legalize the repair's cells
pseq_join_fences
file mkdir $build_dir/cts
if {[catch {detailed_placement} message]} {
  write_db $build_dir/cts/pseq_failed.odb
  error $message
}
optimize_mirroring
check_placement -verbose
global_connect

# Clock nets route at the wide rule
assign_ndr -ndr clock_ndr -all_clocks

write_db $build_dir/cts/pseq.odb
