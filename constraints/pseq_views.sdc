# PSEQ timing model constraints

# Read the functional mode without its input driver and output loads
# write_timing_model adds the driving cell's delay to every arc of the model,
# and the top times its own driver again, so the model is written without it.
# It also times each output at the port's load and then adds the load along
# the table's axis, which counts the load twice, so the loads go as well.
set functional_file [open [file join [file dirname [info script]] pseq_func.sdc]]
set functional [read $functional_file]
close $functional_file
set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $functional {} functional]
if {$drivers != 1} {
  error "pseq_func.sdc has $drivers set_driving_cell lines, not one"
}
set loads [regsub -all -line {^\s*set_load\s.*$} $functional {} functional]
if {$loads != 2} {
  error "pseq_func.sdc has $loads set_load lines, not two"
}
eval $functional
