set input_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "5_place.odb"}]
source $::env(PROJECT_ROOT)/flow/load.tcl
set design $::env(DESIGN)
set routed [expr {$input_db ne "5_place.odb"}]

# the views carry no driving cell, since write_timing_model would count it into every arc
set ::timing_model_view 1
set ::clock_tree_built $routed
read_sdc $project_root/constraints/$design.func.sdc
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# one corner a session, since a view written with several loaded takes the slow clock to output
set corner [lindex $corners 0]
file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
