set input_db 5_place.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set design $::env(DESIGN)
read_sdc $project_root/constraints/$design.flow.sdc
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
set_dont_use *_ASAP7_75t_SL
file mkdir $build_dir/reports
set report $build_dir/reports/6_cts

# clock tree
# clock wires are estimated as M5 rather than at the platform's 51 ohm/um, which oversizes the tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $project_root/constraints/$design.flow.sdc
estimate_parasitics -placement
report_clock_skew > $report.skew.txt
report_clock_latency -include_internal_latency >> $report.skew.txt
report_worst_slack -max > $report.pre_repair.txt
report_worst_slack -min >> $report.pre_repair.txt

source $project_root/flow/cts_repair.tcl
