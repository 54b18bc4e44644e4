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

# flavour swap of the cell that drives an output pin, unless its master matches skip or is not of
# flavour from; returns 1 for a swap, else 0
proc swap_driver {pin from to skip} {
  global db swapped
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[regexp $skip $master] || ![regexp "_ASAP7_75t_$from\$" $master]} {
    return 0
  }
  set twin [regsub "_ASAP7_75t_$from\$" $master _ASAP7_75t_$to]
  if {[$db findMaster $twin] eq "NULL"} {
    return 0
  }
  $inst swapMaster [$db findMaster $twin]
  lappend swapped [list [$inst getName] $master $twin]
  return 1
}

# flavour swap of the logic cells on the given paths; returns the count
proc swap_on_paths {ends from to} {
  set moved 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        incr moved [swap_driver $pin $from $to {^(SDF|DFF|ICG|TIE)}]
      }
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

# Power: LVT logic and flops with setup slack to spare to RVT, which at TT draw less internal power.
# A cell is tried when every path through it keeps eco_power_keep of setup slack, and the cells of
# any path that then falls under eco_power_margin are swapped back. The clock network keeps its
# flavour and so its balance. A flop's clock pin loads its leaf 3% less in RVT, which moves the
# leaf's arrival by well under a picosecond.
set eco_power_keep 40
if {![info exists eco_power_margin]} {
  set eco_power_margin $eco_setup_margin
}
set power_swapped {}
set power_floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $eco_power_margin)}]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_L$} $master] || [regexp {^(ICG|TIE|TAPCELL|FILL|DECAP)} $master]
      || [regexp {^(clk|clock_)} [$inst getName]]
      || [$db findMaster [regsub {_L$} $master _R]] eq "NULL"} {
    continue
  }
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst >= $eco_power_keep} {
    lappend candidates $inst
  }
}
foreach inst $candidates {
  set master [[$inst getMaster] getName]
  set twin [regsub {_L$} $master _R]
  $inst swapMaster [$db findMaster $twin]
  dict set power_swapped [$inst getName] [list $master $twin]
}
puts "eco power: [llength $candidates] cells with $eco_power_keep ps of setup slack to RVT"
proc restore_power_swaps {insts} {
  global db power_swapped
  set restored 0
  foreach inst $insts {
    if {$inst ne "NULL" && [dict exists $power_swapped [$inst getName]]} {
      $inst swapMaster [$db findMaster [lindex [dict get $power_swapped [$inst getName]] 0]]
      dict unset power_swapped [$inst getName]
      incr restored
    }
  }
  return $restored
}
for {set pass 0} {$pass < 20} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 10 \
    -slack_max $eco_power_margin]
  set insts {}
  foreach end $ends {
    foreach point [get_property $end points] {
      lappend insts [sta::sta_to_db_inst [[get_property $point pin] instance]]
    }
  }
  set restored [restore_power_swaps $insts]
  puts "eco power pass $pass: [llength $ends] setup paths under $eco_power_margin ps, $restored cells back to LVT"
  if {$restored == 0} {
    break
  }
}

# an endpoint still under the margin gets its whole fan-in cone back
set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $eco_power_margin]
set insts {}
foreach end $ends {
  foreach cell [get_fanin -to [get_property $end endpoint] -flat -only_cells] {
    lappend insts [sta::sta_to_db_inst $cell]
  }
}
puts "eco power: [llength $ends] endpoints still under $eco_power_margin ps, [restore_power_swaps $insts] cells of their\
  fan-in back to LVT"
dict for {name entry} $power_swapped {
  lappend swapped [list $name {*}$entry]
}
puts "eco power: [dict size $power_swapped] cells stay RVT"
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $power_floor - 0.01} {
  error "eco power: setup slack [sta::time_sta_ui [sta::worst_slack_cmd max]] ps after the swaps, under $power_floor ps"
}

# Slew: a pin over its limit on the extracted wires gets the driver of its net in SLVT, which drives
# harder on the same layout. Repair works 20% inside the limits on estimated wires, and in run
# release-1.3-c an INVx1 that drives 85 um of wire from the band to a north output buffer still gave
# that buffer 350.6 ps at SS against 320.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*$} $line] || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      close $channel
      error "eco slew: unread line in $file: $line"
    }
    lappend pins $pin
  }
  close $channel
  return $pins
}
for {set pass 0} {1} {incr pass} {
  set pins [slew_violators $report.slew.txt]
  if {![llength $pins]} {
    break
  }
  if {$pass == 4} {
    error "eco slew: [llength $pins] pins still over their slew limit: [lrange $pins 0 4]"
  }
  set moved 0
  foreach name $pins {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      incr moved [swap_driver $driver {[LR]} SL {^(ICG|TIE)}]
    }
  }
  puts "eco slew pass $pass: [llength $pins] pins over their limit, $moved drivers to SLVT"
  if {$moved == 0} {
    error "eco slew: no driver to swap for [lrange $pins 0 4]"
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

