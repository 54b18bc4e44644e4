set role $::env(VIEW_ROLE)
set out $::env(VIEW_OUT)
set levels {rcu_tile rcu_top}

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} { return - }
  return [format %.2f $value]
}

if {$role eq "compare"} {
  # bound of the specification (Timing views): a view may read 10 ps less slack than flat, or 3 ps more
  set pessimistic_bound 10.0
  set optimistic_bound 3.0
  set corners $::env(VIEW_CORNERS)
  set modes $::env(VIEW_MODES)
  set problems 0

  proc problem {text} {
    incr ::problems
    puts "FAIL $text"
  }

  proc read_table {file} {
    set rows {}
    if {![file exists $file]} {
      problem "no table $file"
      return $rows
    }
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] != 7} {
        problem "unparsed line in $file: $line"
        continue
      }
      lassign $fields pin direction clock setup hold setup_value hold_value
      foreach value [list $setup $hold $setup_value $hold_value] {
        if {$value ne "-" && ![string is double -strict $value]} {
          problem "unparsed value in $file: $line"
        }
      }
      dict set rows $pin [dict create setup $setup hold $hold setup_value $setup_value hold_value $hold_value]
    }
    close $channel
    if {![dict size $rows]} { problem "empty table $file" }
    return $rows
  }

  # the first ten findings and the count of the rest, every one a problem
  proc report {name findings rest} {
    foreach finding [lrange $findings 0 9] { puts "FAIL $name: $finding" }
    if {[llength $findings] > 10} { puts "FAIL $name: [expr {[llength $findings] - 10}] more $rest" }
    incr ::problems [llength $findings]
  }

  # rows ordered by how far their difference lies outside the bound
  proc by_excess {a b} {
    set left [expr {max(-[lindex $a 3] - $::pessimistic_bound, [lindex $a 3] - $::optimistic_bound)}]
    set right [expr {max(-[lindex $b 3] - $::pessimistic_bound, [lindex $b 3] - $::optimistic_bound)}]
    return [expr {$left < $right ? -1 : $left > $right}]
  }

  set summary [open [file join $out summary.tsv] w]
  puts $summary [join {level corner mode check group worst_pin view flat difference pins pessimistic optimistic untimed} \t]
  foreach level $levels {
    foreach mode $modes {
      foreach corner $corners {
        set view [read_table [file join $out $level view_${corner}_$mode.tsv]]
        set flat [read_table [file join $out $level flat_${corner}_$mode.tsv]]
        if {![dict size $view] || ![dict size $flat]} continue
        set only {}
        dict for {pin values} $flat {
          if {![dict exists $view $pin]} { lappend only "$pin is in the flat session only" }
        }
        dict for {pin values} $view {
          if {![dict exists $flat $pin]} { lappend only "$pin is in the view session only" }
        }
        report "$level $mode $corner" $only "pins in one session only"

        foreach check {setup hold} {
          set name "$level $mode $corner $check"
          set groups {}
          set failed {}
          set one_sided {}
          dict for {pin values} $view {
            if {![dict exists $flat $pin]} continue
            set view_slack [dict get $values $check]
            set flat_slack [dict get $flat $pin $check]
            set group [regsub {^u_tile\d+/} [regsub {\[\d+\]$} $pin {}] {}]
            if {$view_slack eq "-" && $flat_slack eq "-"} {
              dict lappend groups $group [list $pin - - - unconstrained]
              continue
            }
            if {$view_slack eq "-" || $flat_slack eq "-"} {
              lappend one_sided "$pin is constrained in one session only (view $view_slack, flat $flat_slack)"
              dict lappend groups $group [list $pin $view_slack $flat_slack - one-sided]
              continue
            }
            set difference [expr {$view_slack - $flat_slack}]
            set state ok
            if {$difference < -$pessimistic_bound} {
              set state pessimistic
            } elseif {$difference > $optimistic_bound} {
              set state optimistic
            }
            if {$state ne "ok"} {
              lappend failed [list $pin $view_slack $flat_slack $difference \
                [dict get $values ${check}_value] [dict get $flat $pin ${check}_value]]
            }
            dict lappend groups $group [list $pin $view_slack $flat_slack $difference $state]
          }

          # one row a port group, at the pin furthest outside the bound
          puts ""
          puts "$name (ps; difference is view minus flat, bound -$pessimistic_bound to +$optimistic_bound)"
          puts [format "%-16s %-24s %9s %9s %10s %6s %12s %11s" group "worst pin" view flat difference pins pessimistic optimistic]
          foreach group [lsort [dict keys $groups]] {
            set rows [dict get $groups $group]
            set timed [lsearch -all -inline -not -exact -index 3 $rows -]
            set pessimistic [llength [lsearch -all -exact -index 4 $rows pessimistic]]
            set optimistic [llength [lsearch -all -exact -index 4 $rows optimistic]]
            if {[llength $timed]} {
              set worst [lindex [lsort -decreasing -command by_excess $timed] 0]
              lassign $worst pin view_slack flat_slack difference
              set difference [format %+.2f $difference]
            } else {
              lassign [lindex $rows 0] pin
              lassign {- - -} view_slack flat_slack difference
            }
            set untimed [expr {[llength $rows] - [llength $timed]}]
            set note ""
            foreach state {unconstrained one-sided} {
              set count [llength [lsearch -all -exact -index 4 $rows $state]]
              if {$count} { append note "  $count $state" }
            }
            puts [format "%-16s %-24s %9s %9s %10s %6d %12d %11d%s" $group $pin $view_slack $flat_slack \
              $difference [llength $rows] $pessimistic $optimistic $note]
            puts $summary [join [list $level $corner $mode $check $group $pin $view_slack $flat_slack \
              $difference [llength $rows] $pessimistic $optimistic $untimed] \t]
          }

          set findings {}
          foreach row [lsort -decreasing -command by_excess $failed] {
            lassign $row pin view_slack flat_slack difference view_value flat_value
            lappend findings [format "%s view %s flat %s difference %+.2f ps (through the boundary, view %s flat %s)" \
              $pin $view_slack $flat_slack $difference $view_value $flat_value]
          }
          report $name $one_sided "pins constrained in one session only"
          report $name $findings "pins outside the bound"
        }
      }
    }
  }
  close $summary
  puts ""
  puts "DONE compare $problems problems"
  exit
}

# a session: one level, corner and mode, timed through the views or flat
set root $::env(PROJECT_ROOT)
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set process [dict get {slow SS typical TT fast FF} $corner]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# cell libraries, the sequential ones with the clock gates mended as flat timing reads them
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach file [list \
    asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$file
  }
  read_liberty [file join $::env(VIEW_MENDED) asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
}

proc read_parasitics {file path} {
  if {![file exists $file]} { error "no SPEF $file" }
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $channel

  # the sign-off extraction writes '|' where the layout's names hold a slash
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  sta::set_path_divider /
}

# netlists and parasitics
if {$role eq "insertion" || ($role eq "view" && $level eq "rcu_tile")} {
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $::env(VIEW_LIBERTY)
  read_verilog $::env(TOP_NETLIST)
  link_design rcu_top
  foreach tile $tiles {
    if {[get_property [get_cells $tile] ref_name] ne "rcu_tile" || ![[get_cells $tile] is_leaf]} {
      error "$tile is not linked to the view"
    }
  }
  read_parasitics [file join $::env(TOP_PARASITICS) $process.spef] ""
} elseif {$role eq "view"} {
  # the wrapper has no wires, so this session reads no SPEF
  read_liberty $::env(VIEW_LIBERTY)
  read_verilog $::env(VIEW_WRAPPER)
  link_design rcu_top_context
  set block [get_cells u_block]
  if {[get_property $block ref_name] ne "rcu_top" || ![$block is_leaf]} {
    error "u_block is not linked to the view"
  }
  foreach port [get_ports *] {
    if {[get_pins -quiet u_block/[get_full_name $port]] eq ""} {
      error "the view has no pin for port [get_full_name $port]"
    }
  }
} elseif {$role eq "flat"} {
  read_liberty $lib_dir/fakeram_256x64.lib
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design rcu_top
  foreach tile $tiles {
    if {[[get_cells $tile] is_leaf]} { error "$tile is not linked to the tile netlist" }
  }
  read_parasitics [file join $::env(TOP_PARASITICS) $process.spef] ""
  foreach tile $tiles {
    read_parasitics [file join $::env(TILE_PARASITICS) $process.spef] $tile
  }
} else {
  error "unknown role $role"
}

# Both levels are read in the chip's context of the top. The top's own constraints count its port
# budgets from the register nearest the mean clock arrival, and that register differs between the
# sessions when the tiles' registers are hidden in their views, which moved the scan paths by 8 ps.
set ::clock_tree_built 1
set ::context_corner $corner

# The port delays move no clock, so the session that measures the mean apb_pclk arrival reads the
# context with 0 in its place.
set insertion_file [file join $::env(VIEW_INSERTION) apb_pclk_${corner}_$mode]
if {$role eq "insertion"} {
  set ::context_apb_insertion 0
} else {
  if {![file exists $insertion_file]} { error "no apb_pclk insertion $insertion_file" }
  set channel [open $insertion_file]
  set ::context_apb_insertion [string trim [read $channel]]
  close $channel
  if {![string is double -strict $::context_apb_insertion]} { error "unparsed apb_pclk insertion in $insertion_file" }
}
source [file join $root constraints rcu_top.context.sdc]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation

# mean apb_pclk arrival
if {$role eq "insertion"} {
  source /opt/signoff/sdc.tcl
  set insertion [mean_clock_arrival apb_pclk]
  if {$insertion <= 0} { error "no apb_pclk register reached" }
  set channel [open $insertion_file w]
  puts $channel [format %.2f $insertion]
  close $channel
  puts "DONE $level $role $corner $mode apb_pclk [format %.2f $insertion] ps"
  exit
}

# Reconvergence credit is off in both sessions, as it was when the views were written. With it on, the
# slack that OpenSTA keeps at a pin inside a block can lie above that of the worst path through the pin.
sta::set_crpr_enabled 0
sta::find_requireds

# leaf pins that stand for a boundary pin: the pin itself on a view, and on a flat tile the first
# cells inside at an input or the driver inside at an output
proc stand_ins {pin direction} {
  if {[$pin is_leaf] || [$pin is_top_level_port]} { return [list $pin] }
  set net [get_nets -quiet [get_full_name $pin]]
  if {$net eq ""} { error "no net inside for [get_full_name $pin]" }
  set found {}
  foreach inside [get_pins -quiet -of_objects $net] {
    if {[$inside is_leaf] && [get_property $inside direction] eq $direction} { lappend found $inside }
  }
  return $found
}

# The path of least slack through the pins, or none. OpenSTA leaves the required time at zero where no
# endpoint lies behind a pin (an unread port, a constant), so such a path counts as no constraint.
proc worst_path {pins side} {
  set worst ""
  set least 1e30
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      set path [sta::vertex_worst_slack_path $vertex $side]
      if {$path eq "NULL" || [$path required] == 0.0} continue
      set slack [$path slack]
      if {abs($slack) < 1e-3 && $slack < $least} {
        set least $slack
        set worst $path
      }
    }
  }
  return $worst
}

proc path_clock {path} {
  if {[regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock] && [sta::find_clock $clock] ne "NULL"} {
    return $clock
  }
  return ""
}

# early and late arrival of the clock's rise at the block's clock pin
set clock_arrivals {}
proc clock_arrival {pin clock} {
  set block [expr {$::level eq "rcu_tile" ? [regsub {/[^/]+$} [get_full_name $pin] {}] : "u_block"}]
  if {[dict exists $::clock_arrivals $block,$clock]} { return [dict get $::clock_arrivals $block,$clock] }
  if {$::level eq "rcu_tile"} {
    set leaves [stand_ins [get_pins $block/clk] input]
  } elseif {$::role eq "view"} {
    set leaves [get_pins u_block/$clock]
  } else {
    set leaves {}
    foreach load [get_pins -of_objects [get_nets $clock]] {
      if {[$load is_leaf] && [get_property $load direction] eq "input"} { lappend leaves $load }
    }
  }
  if {![llength $leaves]} { error "no clock pin of $clock for [get_full_name $pin]" }
  set early 1e30
  set late -1e30
  foreach leaf $leaves {
    set early [expr {min($early, [get_property $leaf arrival_min_rise])}]
    set late [expr {max($late, [get_property $leaf arrival_max_rise])}]
  }
  dict set ::clock_arrivals $block,$clock [list $early $late]
  return [list $early $late]
}

# the pins: every tile boundary pin but the clock and scan_en, or every top port but the clocks
# the tile's view lists its supply pins as inputs, and they are left out
if {$level eq "rcu_tile"} {
  set boundary {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      if {[regexp {/(clk|scan_en|VDD|VSS)$} [get_full_name $pin]]} continue
      lappend boundary $pin
    }
  }
} else {
  set boundary {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in {clk apb_pclk}} continue
    lappend boundary [sta::get_port_pin $port]
  }
}

# slack at each pin, and the value through the boundary: at an input the check that the pin sees,
# counted from the clock at the block's pin, and at an output the clock to output delay
# clock uncertainty, as both sets of constraints give it
set uncertainty {setup 28 hold 8}
set channel [open [file join $out $level ${role}_${corner}_$mode.tsv] w]
puts $channel [join {pin direction clock setup hold setup_value hold_value} \t]
set count 0
set constrained 0
foreach pin $boundary {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  set leaves [stand_ins $pin $direction]
  set row [list $name $direction]
  set clocks {}
  set slacks {}
  set values {}
  foreach {side check} {max setup min hold} {
    set path [worst_path $leaves $side]
    if {$path eq ""} {
      lappend slacks -
      lappend values -
      continue
    }
    lappend slacks [ps [sta::time_sta_ui [$path slack]]]
    set clock [path_clock $path]
    if {$clock eq ""} {
      lappend values -
      continue
    }
    lappend clocks $clock
    lassign [clock_arrival $pin $clock] early late
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set required [sta::time_sta_ui [$path required]]
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$direction eq "input" && $check eq "setup"} {
      lappend values [ps [expr {$early + $period - [dict get $uncertainty setup] - $required}]]
    } elseif {$direction eq "input"} {
      lappend values [ps [expr {$required - $late - [dict get $uncertainty hold]}]]
    } elseif {$check eq "setup"} {
      lappend values [ps [expr {$arrival - $late}]]
    } else {
      lappend values [ps [expr {$arrival - $early}]]
    }
  }
  set clocks [lsort -unique $clocks]
  lappend row [expr {[llength $clocks] ? [join $clocks ,] : "-"}] {*}$slacks {*}$values
  puts $channel [join $row \t]
  incr count
  if {[lsearch -exact -not $slacks -] >= 0} { incr constrained }
}
close $channel
if {$constrained == 0} { error "no constrained pin among $count" }
puts "DONE $level $role $corner $mode $count pins, $constrained constrained"
