source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set corners $corner
set out_dir $build_dir/handoff
set work_dir $out_dir/work
file mkdir $work_dir

read_db $build_dir/final/$design.odb
source flow/libraries.tcl
read_spef $out_dir/${design}_$corner.spef

# Constraints without the port driver
# write_timing_model counts the driver of the clock and data ports into every
# arc, which shifts clock-to-output and hold, so the model is written from the
# released functional SDC with set_driving_cell taken out. It drops the port
# delays, loads and derates on its own.
set released [open $out_dir/${design}_func_$corner.sdc]
set sdc [open $work_dir/model_$corner.sdc w]
foreach line [split [read $released] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { puts $sdc $line }
}
close $released
close $sdc
read_sdc $work_dir/model_$corner.sdc

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
