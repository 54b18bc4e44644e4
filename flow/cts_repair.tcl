# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -verbose
repair_hold $hold_margin [expr {[info exists tree_hold_cells] ? $tree_hold_cells : {}}]
# A level that sets downsize_keep sizes its buffers down where setup has that slack to spare. This
# stage ends on placement estimates: in the global-route stage the resized cells left the
# parasitics stale, and repair stopped there (EST-0104), even after the route was estimated again.
if {[info exists downsize_keep]} {
  source $project_root/flow/downsize.tcl
  downsize_with_slack $downsize_keep $downsize_slew
}
legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew >> $report.skew.txt
report_worst_slack -max > $report.timing.txt
report_worst_slack -min >> $report.timing.txt
report_tns -max >> $report.timing.txt
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 >> $report.timing.txt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 >> $report.timing.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.timing.txt
report_design_area

# repair buffers join the supplies
global_connect
write_db $build_dir/6_cts.odb
