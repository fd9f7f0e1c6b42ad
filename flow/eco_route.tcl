# PSEQ ECO routing of the changed nets

# One attempt of the ECO route, in an OpenROAD process of its own, which
# flow/eco_route.sh starts:
#   PSEQ_BUILD=build/pseq PSEQ_ECO_INPUT=build/pseq/eco/pseq_unrouted.odb \
#   PSEQ_ECO_MODE=kept PSEQ_ECO_ATTEMPT=1 openroad -no_init -threads 12 -exit flow/eco_route.tcl
# PSEQ_ECO_MODE is kept (route the nets without wires into the kept wiring)
# or full (take every signal wire off first).
#
# Why each attempt has a process of its own: a second detailed_route in one
# session does not read the database again. OpenROAD's router keeps its own
# copy of the design from the first call and only applies the database's
# changes to it (TritonRoute::initDesign calls the parser's updateDesign
# when a design exists). After a call that stopped on an error, the second
# one therefore started from the first one's partial wiring and markers: in
# run 23 the retry began at "Completing 10% with 701 violations", the first
# attempt's count, and left 2,203, 856 and 2,325 violations in its first
# three passes.
set build_dir build/pseq
if {[info exists ::env(PSEQ_BUILD)]} {
  set build_dir $::env(PSEQ_BUILD)
}
foreach name {PSEQ_ECO_INPUT PSEQ_ECO_MODE PSEQ_ECO_ATTEMPT} {
  if {![info exists ::env($name)]} {
    error "flow/eco_route.tcl needs $name (see flow/eco_route.sh)"
  }
}
set mode $::env(PSEQ_ECO_MODE)
set attempt $::env(PSEQ_ECO_ATTEMPT)
if {$mode ni {kept full}} {
  error "PSEQ_ECO_MODE is $mode, not kept or full"
}
set flow_dir [file dirname [info script]]
read_db $::env(PSEQ_ECO_INPUT)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/pseq_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
puts "ECO route attempt $attempt, mode $mode, from $::env(PSEQ_ECO_INPUT)"

# Take every signal wire off, keeping the guides
# Routing only the changed nets into the old wiring did not converge in
# run 10: the router's first pass still visited the whole die (36 min),
# and from its fifth pass on it left 4,337 violations as they were, in
# passes that took no time. Every signal net, clocks too, is then routed
# again from the global route's guides, as the detailed-route stage does
# (the unchanged nets keep their original guides).
proc pseq_unroute_all {block} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "Wires taken off $unrouted nets"
}

# A pin without an access point
# A detailed route on a routed database can stop with DRT-1231 on a net
# that the repair did not touch: run 10's first ECO stopped so 24 minutes
# in, at the scan enable pin of a flop in u_frame_rf. The wires of every
# net on the named cell are then taken off too, and the route runs again
# in a new process, up to four attempts in all (flow/eco_route.sh).
proc pseq_unroute_cell_of_pin {block pin} {
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no cell $inst_name for the pin $pin that DRT-1231 names"
  }
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "Wires taken off $count nets of [$inst getName] for DRT-1231 at $pin"
}
# Cells named by DRT-1231 in earlier attempts
# Each attempt reads the repaired database again and takes off the wires of
# every net on the cells whose pins an earlier attempt found without an
# access point (eco/retry_pins_N.txt; an attempt that ended otherwise
# leaves none).
for {set earlier 1} {$earlier < $attempt} {incr earlier} {
  set file $build_dir/eco/retry_pins_$earlier.txt
  if {![file exists $file]} {
    continue
  }
  set in [open $file]
  foreach pin [split [string trim [read $in]] \n] {
    pseq_unroute_cell_of_pin $block $pin
  }
  close $in
}

# The route
# On DRT-1231 the named pins go to eco/retry_pins_N.txt and the script
# stops, so that flow/eco_route.sh starts the next attempt in a new process.
# In the kept wiring the passes are capped at 16: a route that has not
# converged by then goes to a new route of the whole design instead.
set options [list -output_drc $build_dir/eco/drc.rpt -drc_report_iter_step 10 -verbose 1]
if {$mode eq "kept"} {
  lappend options -droute_end_iter 16
} else {
  pseq_unroute_all $block
}
if {[catch {tee -variable drt_log [concat detailed_route $options]} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $drt_log]
  if {[llength $pins] == 0} {
    error "detailed route failed on attempt $attempt: $message"
  }
  set access_pins {}
  foreach {line pin} $pins {
    lappend access_pins $pin
  }
  set out [open $build_dir/eco/retry_pins_$attempt.txt w]
  puts $out [join [lsort -unique $access_pins] \n]
  close $out
  error "DRT-1231 on attempt $attempt at [join $access_pins {, }]"
}
set counts [regexp -all -inline {Number of violations = (\d+)} $drt_log]
if {[llength $counts] == 0} {
  error "the detailed route's log gives no violation count"
}
set violations [lindex $counts end]
puts "Detailed route violations: $violations"
if {$violations != 0} {
  write_db $build_dir/eco/pseq_failed.odb
  error "$violations violations left after the $mode route of attempt $attempt"
}
check_antennas -report_file $build_dir/eco/antenna.rpt
if {![design_is_routed]} {
  write_db $build_dir/eco/pseq_failed.odb
  error "the design has unrouted nets"
}
global_connect
write_db $build_dir/eco/pseq.odb
