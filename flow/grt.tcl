# PSEQ global routing and repair on its wires

set build_dir build/pseq
if {[info exists ::env(PSEQ_BUILD)]} {
  set build_dir $::env(PSEQ_BUILD)
}
set flow_dir [file dirname [info script]]

read_db $build_dir/cts/pseq.odb
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/pseq_func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $flow_dir/fences.tcl
file mkdir $build_dir/grt

# Routing layers
# Signals use M2 to M7 in the global route and reach M1 pins in the
# detailed route. The clock keeps to M5 and above. M8 and M9 carry power only.
# With the platform's 25% of each layer held back, 20 gcells overflowed at
# the east pins and the router dropped the clock rule from net after net,
# while only 28% of the tracks were in use. At 10% held back it routed
# without overflow.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.10

# Route globally
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/grt/congestion.rpt

# Repair on the global route's wires
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Repair slew and load with 10% to spare, since the first sign-off reading
# of run 8 found 232 pins over the slew limit at SS on extracted wires.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
pseq_join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt/congestion_repair_design.rpt

# Leave timing repair to the ECO
# On the global route's wires every move re-routes its nets before the next
# one: in run 9 the setup repair took 50 minutes and the hold repair had not
# finished after 1 h 40 min. The tree stage repairs both on placement
# estimates, and the ECO on the routed design repairs both on the sign-off
# tool's extraction.

# Report and save
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
check_placement -verbose
global_connect
write_db $build_dir/grt/pseq.odb
