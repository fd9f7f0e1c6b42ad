# PSEQ placed timing report

set build_dir build/pseq
if {[info exists ::env(PSEQ_BUILD)]} {
  set build_dir $::env(PSEQ_BUILD)
}

read_db $build_dir/place/pseq.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc constraints/pseq_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Report timing in the functional mode
set report $build_dir/place/timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Picture the cells and macros without the power grid
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/place/pseq.png
