# PSEQ port-register skew and clock insertion delay

# Run one corner a session, since a session with several corners loaded
# mixes their clock latencies:
#   PSEQ_CHECK_CORNER=ss PSEQ_CHECK_DB=build/pseq/final/pseq.odb \
#     openroad -no_init -threads 8 -exit flow/check_clock.tcl
# PSEQ_CHECK_PARASITICS is extract (routed, the default), estimate (placed),
# or a folder that holds the sign-off tool's SPEF of each corner.
# The script exits with an error when a figure is over its limit or cannot
# be measured.

set flow_dir [file dirname [info script]]
set corner $::env(PSEQ_CHECK_CORNER)
set database $::env(PSEQ_CHECK_DB)
set parasitics extract
if {[info exists ::env(PSEQ_CHECK_PARASITICS)]} {
  set parasitics $::env(PSEQ_CHECK_PARASITICS)
}

# Limits
# Port registers stand within 30 ps of their clock's mean arrival, as the
# plan's clock section and the port budgets assume. The insertion delay is
# the figure that the chip's tree balances against; the integration notes
# promise at most half a core period at every corner.
set port_skew_limit 30.0
set insertion_limit 444.0

# Read the design at one corner
read_db $database
set ::pseq_corners [list $corner]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/pseq_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$parasitics eq "estimate"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {[file isdirectory $parasitics]} {
  # Read the sign-off tool's SPEF of this corner
  set spef [glob -nocomplain $parasitics/[string toupper $corner].spef]
  if {[llength $spef] != 1} {
    error "no SPEF for corner $corner in $parasitics"
  }
  read_spef [lindex $spef 0]
} else {
  error "unknown parasitics source $parasitics"
}

# Clock arrival at a register's clock pin, midway between early and late
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

# Registers of each clock
set clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] has [llength $clocks] clocks"
  }
  dict lappend clock_pins [get_property [lindex $clocks 0] full_name] $pin
}

# Registers on port paths
# Data ports only: the clocks, the resets, whose paths are bounded without
# clock latency, and the scan enable, held by case analysis, are left out.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {core_rst_n ring_rst_n scan_en}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set inst [get_cells -of_objects [get_property $path endpoint]]
  foreach clock_pin [get_pins -of_objects $inst -filter "is_clock==1"] {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 100] {
  set start [get_property $path startpoint]
  if {[get_ports -quiet [get_full_name $start]] ne ""} {
    continue
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock==1"] {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}

# Measure each clock
set failures 0
dict for {clock pins} $clock_pins {
  set sum 0.0
  set latest 0.0
  set latest_pin ""
  foreach pin $pins {
    set time [arrival $pin]
    set sum [expr {$sum + $time}]
    if {$time > $latest} {
      set latest $time
      set latest_pin [get_full_name $pin]
    }
  }
  set mean [expr {$sum / [llength $pins]}]
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin $pins {
    if {![dict exists $port_registers [get_full_name $pin]]} {
      continue
    }
    incr count
    set offset [expr {[arrival $pin] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s %s: %d registers, mean arrival %.1f ps, insertion delay %.1f ps at %s" \
    $corner $clock [llength $pins] $mean $latest $latest_pin]
  if {$count == 0} {
    puts "FAIL $corner $clock: no port registers found"
    incr failures
  } elseif {abs($worst) > $port_skew_limit} {
    puts [format "FAIL %s %s: port register %+.1f ps from the mean at %s (limit %.0f, %d port registers)" \
      $corner $clock $worst $worst_pin $port_skew_limit $count]
    incr failures
  } else {
    puts [format "PASS %s %s: %d port registers within %.1f ps of the mean (limit %.0f)" \
      $corner $clock $count [expr {abs($worst)}] $port_skew_limit]
  }
  if {$latest > $insertion_limit} {
    puts [format "FAIL %s %s: insertion delay %.1f ps (limit %.0f)" $corner $clock $latest $insertion_limit]
    incr failures
  } else {
    puts [format "PASS %s %s: insertion delay %.1f ps (limit %.0f)" $corner $clock $latest $insertion_limit]
  }
}
if {[dict size $clock_pins] != 2} {
  puts "FAIL $corner: [dict size $clock_pins] clocks reach registers, 2 expected"
  incr failures
}
if {$failures > 0} {
  error "$failures clock figures over their limits at $corner"
}
