set input_db 8_route.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set design $::env(DESIGN)
file mkdir $build_dir/reports
set report $build_dir/reports/8_eco

# timing on extracted wires
# the constraints come after the wires, since the port budgets count from the mean clock arrival
# that the timer sees when they are read
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/8_eco.spef
}
set ::clock_tree_built 1
read_sdc $project_root/constraints/$design.func.sdc
report_worst_slack -max > $report.before.txt
report_worst_slack -min >> $report.before.txt
report_tns -max >> $report.before.txt

# the three flavours share one layout apart from the implant, so a swap leaves every wire as routed
set db [ord::get_db]
set swapped {}

# flavour swap of the logic cells on the given paths; returns the count
proc swap_on_paths {ends from to} {
  global db swapped
  set moved 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|TIE)} $master] || ![regexp "_ASAP7_75t_$from\$" $master]} {
        continue
      }
      set twin [regsub "_ASAP7_75t_$from\$" $master _ASAP7_75t_$to]
      if {[$db findMaster $twin] eq "NULL"} {
        continue
      }
      $inst swapMaster [$db findMaster $twin]
      lappend swapped [list [$inst getName] $master $twin]
      incr moved
    }
  }
  return $moved
}

# setup: logic of the paths under the margin to SLVT
set eco_setup_margin 5
set eco_passes 4
for {set pass 0} {$pass < $eco_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  if {[llength $ends] == 0} {
    break
  }
  set moved [swap_on_paths $ends {[LR]} SL]
  puts "eco pass $pass: [llength $ends] setup endpoints under $eco_setup_margin ps, $moved cells to SLVT"
  if {$moved == 0} {
    break
  }
}

# hold: LVT logic of the paths under the margin to the slower RVT, kept only where setup stays met
set eco_hold_margin 3
for {set pass 0} {$pass < $eco_passes} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $eco_hold_margin]
  if {[llength $ends] == 0} {
    break
  }
  set before [llength $swapped]
  set moved [swap_on_paths $ends L R]
  if {[sta::worst_slack_cmd max] < 0} {
    foreach entry [lrange $swapped $before end] {
      lassign $entry name master twin
      [[ord::get_db_block] findInst $name] swapMaster [$db findMaster $master]
    }
    set swapped [lrange $swapped 0 [expr {$before - 1}]]
    puts "eco pass $pass: hold swaps undone, setup would fail"
    break
  }
  puts "eco pass $pass: [llength $ends] hold endpoints under $eco_hold_margin ps, $moved cells to RVT"
  if {$moved == 0} {
    break
  }
}

set channel [open $report.swaps.txt w]
puts $channel [join $swapped \n]
close $channel
report_worst_slack -max > $report.after.txt
report_worst_slack -min >> $report.after.txt
report_tns -max >> $report.after.txt
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 >> $report.after.txt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 >> $report.after.txt
}
puts "eco: [llength $swapped] cells swapped"

