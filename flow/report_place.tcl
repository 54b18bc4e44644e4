set input_db 5_place.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set design $::env(DESIGN)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc $project_root/constraints/$design.$mode.sdc
estimate_parasitics -placement
set report $build_dir/reports/5_place.$mode

file mkdir $build_dir/reports
report_worst_slack -max > $report.timing.txt
report_worst_slack -min >> $report.timing.txt
report_tns -max >> $report.timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report.timing.txt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} >> $report.timing.txt
report_checks -path_delay min -scenes fast -format end -group_path_count 10 >> $report.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.timing.txt
check_setup -verbose >> $report.timing.txt
report_design_area
report_cell_usage
