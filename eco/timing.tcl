# ECO path timing
#
#   PSEQ_TIMING_DB=build/pseq-eco1/final/pseq.odb PSEQ_TIMING_SPEF=build/signoff/pseq-eco1/parasitics \
#   PSEQ_TIMING_CORNER=ss openroad -no_init -exit eco/timing.tcl
# Reports the worst setup (ss) or hold (ff) path into each lane's result
# register, with the sign-off tool's SPEF of that corner, and the design's
# worst slack beside it. With PSEQ_TIMING_SPEF=estimate the placed wires are
# estimated instead, for a database without routing.
foreach name {PSEQ_TIMING_DB PSEQ_TIMING_SPEF PSEQ_TIMING_CORNER} {
  if {![info exists ::env($name)]} {
    error "eco/timing.tcl needs $name"
  }
}
set corner $::env(PSEQ_TIMING_CORNER)
set parasitics $::env(PSEQ_TIMING_SPEF)
read_db $::env(PSEQ_TIMING_DB)
set ::pseq_corners [list $corner]
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/pseq_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Read the parasitics
if {$parasitics eq "estimate"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  set spef [glob -nocomplain $parasitics/[string toupper $corner].spef]
  if {[llength $spef] != 1} {
    error "no SPEF for corner $corner in $parasitics"
  }
  read_spef [lindex $spef 0]
}

# Report the result registers' paths
set delay [expr {$corner eq "ff" ? "min" : "max"}]
set pins [get_pins -hierarchical {*u_lane/result$_SDFFE_PP0P_/D}]
if {[llength $pins] != 4} {
  error "found [llength $pins] result register data pins, not 4"
}
foreach pin $pins {
  set path [find_timing_paths -path_delay $delay -to $pin]
  if {[llength $path] == 0} {
    error "no $delay path to [get_full_name $pin]"
  }
  puts [format "result path %s: %s slack %.1f ps at %s" [get_full_name $pin] \
    [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] $corner]
}
report_checks -path_delay $delay -to $pins -fields {slew cap fanout} -digits 1
puts [format "design worst %s slack %.1f ps at %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
  [worst_slack -$delay] $corner]
