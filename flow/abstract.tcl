set input_db 5_place.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set design $::env(DESIGN)

# the views carry no driving cell, since write_timing_model would count it into every arc
set ::timing_model_view 1
read_sdc $project_root/constraints/$design.func.sdc
estimate_parasitics -placement

# one corner a session, since a view written with several loaded takes the slow clock to output
set corner [lindex $corners 0]
file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
