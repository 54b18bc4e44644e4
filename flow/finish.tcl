set input_db 8_eco.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set design $::env(DESIGN)

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect

# a net that shares its name with a cell cannot be read back from Verilog
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] nets share their name with a cell: [lrange $clashes 0 9]"
}

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# timing on extracted wires, each corner read apart
# the constraints come after the wires, since the port budgets count from the mean clock arrival
# that the timer sees when they are read
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $project_root/constraints/$design.func.sdc
check_port_buffers

file mkdir $build_dir/reports
set report $build_dir/reports/9_final
report_clock_skew > $report.skew.txt
foreach corner $corners {
  report_clock_latency -scenes $corner >> $report.skew.txt
}
report_worst_slack -max > $report.timing.txt
report_worst_slack -min >> $report.timing.txt
report_tns -max >> $report.timing.txt
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 >> $report.timing.txt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 >> $report.timing.txt
}
report_checks -path_delay max -scenes slow -fields {fanout cap slew} >> $report.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.timing.txt
report_design_area
