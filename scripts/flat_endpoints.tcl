proc problem {text} {
  lappend ::problems $text
  puts "FAIL $::mode $::corner: $text"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# slack
proc judge_slack {} {
  set setup_wns [sta::worst_slack_cmd max]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set hold_tns [sta::total_negative_slack_cmd min]
  puts [format "SLACK %s %s setup WNS %s ps TNS %s ps hold WNS %s ps TNS %s ps" $::mode $::corner \
    [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns]]
  if {$setup_wns < 0} { problem "setup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps" }
  if {$hold_wns < 0} { problem "hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps" }
}

# In functional mode the SDC cuts the scan ports, so a chain's first flop has no check at its scan input.
# Every start point must be a top-level scan_in port, since a register's clock pin can carry the same name.
proc scan_port_fed {pin} {
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    if {![$start is_top_level_port] || ![string match scan_in* [get_full_name $start]]} {
      return 0
    }
  }
  return 1
}

# unconstrained endpoints and unclocked registers
# An endpoint that check_setup lists but that has a setup slack is bounded by a set_max_delay whose hold the SDC
# cuts (the reset synchronizers' first stages), so it is listed apart and not counted.
proc judge_unconstrained {out} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $out/check_setup.txt
  set channel [open $out/check_setup.txt]
  set findings [split [read $channel] \n]
  close $channel
  set unconstrained {}
  set bounded {}
  set heads {}
  foreach line $findings {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set pin [sta::find_pin $name]
    set slack [expr {$pin eq "NULL" ? "INF" : [get_property $pin slack_max]}]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend bounded "$name ($slack ps)"
    } elseif {$::mode eq "func" && $pin ne "NULL" && [string match */SI $name]
              && [scan_port_fed $pin]} {
      lappend heads $name
    } else {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained]} {
    problem "[llength $unconstrained] unconstrained endpoints or unclocked registers (check_setup.txt): [join [lrange $unconstrained 0 4] {, }]"
  }
  if {[llength $bounded]} {
    puts "NOTE $::mode $::corner: setup only, hold cut by the SDC: [join $bounded {, }]"
  }
  if {[llength $heads]} {
    puts "NOTE $::mode $::corner: [llength $heads] chain heads fed only from the scan ports, which the functional SDC cuts"
  }
}

# The chip's side of the ports counts the clk budgets from the engine target of one corner, and the APB
# ones from the mean apb_pclk arrival at the block's registers. That figure moves no clock, so the context
# is read with 0 in its place, the arrival is measured, and the context is read again with it.
proc read_engine_context {file corner} {
  set ::context_corner $corner
  set ::context_apb_insertion 0
  uplevel #0 [list source $file]
  uplevel #0 {source /opt/signoff/sdc.tcl}
  set insertion [mean_clock_arrival apb_pclk]
  if {$insertion <= 0} {
    problem "apb_pclk reaches no register, so the context's APB budgets have no reference"
  }
  set ::context_apb_insertion $insertion
  uplevel #0 [list source $file]
  return $insertion
}

# engine-facing paths: from the taps, the step stream and the result port, and to the mismatch port
proc judge_engine_ports {out} {
  set report [file join $out engine_paths.txt]
  file delete $report
  set sides [list \
    -from [get_ports -quiet {a_* b_* res_* step_*}] "from the engine inputs" \
    -to [get_ports -quiet mis_*] "to the mismatch port"]
  set line "ENGINE $::mode $::corner"
  set findings {}
  foreach {delay check} {max setup min hold} {
    set worst {}
    foreach {direction ports text} $sides {
      if {![llength $ports]} {
        lappend findings "no engine-facing port $text"
        continue
      }

      # a path end lives only until the next search, so its figures are taken at once
      set ends [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        lappend findings "no $check path $text"
        continue
      }
      foreach end $ends {
        set slack [$end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e-6} {
          lappend findings "unparsed $check slack '$slack' $text"
          continue
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        }
      }
      report_checks $direction $ports -path_delay $delay -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> $report
    }

    if {![llength $worst]} {
      append line " $check none"
      continue
    }
    lassign $worst slack from to
    append line [format " %s %+.1f ps (from %s to %s)" $check [sta::time_sta_ui $slack] $from $to]
    if {$slack < 0} { lappend findings "engine-facing $check slack [ps $slack] ps, from $from to $to" }
  }
  puts $line
  if {![file exists $report] || [file size $report] == 0} {
    lappend findings "no engine path report $report"
  }
  foreach finding $findings { problem $finding }
}

# Worst engine-facing slack on each side, for the comparison of the block's own constraints with the
# engine target. A side without a path prints none, which the comparison fails.
proc engine_sides {label} {
  set line "BUDGET $::mode $::corner $label"
  foreach {side direction pattern} {inputs -from {a_* b_* res_* step_*} outputs -to mis_*} {
    append line " $side"
    foreach {delay check} {max setup min hold} {
      set worst ""
      set ports [get_ports -quiet $pattern]
      if {[llength $ports]} {
        foreach end [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
          set slack [$end slack]
          if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
      }
      append line " $check [expr {$worst eq "" ? "none" : [format %.3f [sta::time_sta_ui $worst]]}]"
    }
  }
  puts $line
}
