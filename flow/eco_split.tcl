# PSEQ long-net split on the routed database

# A read-mux select in the frame register file (one BUFx24 driving 97 loads
# over about 30 x 25 um) reached 339 ps at its far loads at FF in run 18's
# sign-off, against the 320 ps limit, with 112 ps on the wire alone: the
# slew there is set by the wire's resistance, so a stronger driver does not
# help, and the ECO's repair_design, which sizes the driver and sees new
# nets without parasitics, reported nothing left. Such a net gets one buffer
# for each group of nearby loads instead, placed in the middle of its group,
# so that each new wire is short and the old one only reaches the buffers.

# Find signal nets whose worst load slew, over the loaded corners, is above
# the given share of the limit. Only nets with at least min_loads loads are
# read; the smaller ones stay with repair_design.
proc pseq_slow_nets {limit_ps share min_loads} {
  set block [ord::get_db_block]
  set bound [expr {$limit_ps * $share}]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < $min_loads + 1} {
      continue
    }
    set worst 0.0
    foreach iterm $iterms {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $bound} {
      lappend found [list $net $worst]
    }
  }
  return $found
}

# Split a list of {iterm x y} into groups of at most max_size by halving
# along the longer side of the group's box.
proc pseq_group_loads {loads max_size} {
  if {[llength $loads] <= $max_size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pseq_group_loads [lrange $sorted 0 [expr {$half - 1}]] $max_size] \
    [pseq_group_loads [lrange $sorted $half end] $max_size]]
}

# Give each group of a slow net's loads its own buffer
# Returns the number of buffers inserted.
proc pseq_split_slow_nets {limit_ps share min_loads group_size buffer_cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inserted 0
  set count 0
  foreach entry [pseq_slow_nets $limit_ps $share $min_loads] {
    lassign $entry net worst
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend loads [list $iterm $x $y]
    }
    set groups [pseq_group_loads $loads $group_size]
    set name [$net getName]
    puts [format "Slow net %s: %.1f ps at its worst load, %d loads in %d groups" \
      $name $worst [llength $loads] [llength $groups]]
    foreach group $groups {
      set pins {}
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load iterm x y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sx $x
        incr sy $y
      }
      set cx [expr {double($sx) / [llength $group] / $dbu}]
      set cy [expr {double($sy) / [llength $group] / $dbu}]
      incr count
      set sta_net [get_nets -of_objects [lindex $pins 0]]
      insert_buffer -buffer_cell $buffer_cell -net $sta_net \
        -load_pins $pins -location [list $cx $cy] \
        -buffer_name eco_split_$count -net_name eco_split_net_$count
      incr inserted
    }
  }
  return $inserted
}
