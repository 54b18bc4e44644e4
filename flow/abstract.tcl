set input_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "5_place.odb"}]
source $::env(PROJECT_ROOT)/flow/load.tcl
set design $::env(DESIGN)
set routed [expr {$input_db in {8_route.odb final.odb}}]

# one corner a session, since a view written with several loaded takes the slow clock to output
set corner [lindex $corners 0]
file mkdir $build_dir/views

# the views carry no driving cell, since write_timing_model would count it into every arc
set ::timing_model_view 1
set ::clock_tree_built [expr {$input_db ne "5_place.odb"}]
if {$routed} {
  # extract_parasitics only fills the database, so the timer sees the wires once the SPEF is read back
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/views/${design}_$corner.spef
  read_spef $build_dir/views/${design}_$corner.spef
} else {
  # clock wires as the tile's tree was estimated
  if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}
# after the wires, since the port budgets count from the mean clock arrival seen when it is read
read_sdc $project_root/constraints/$design.func.sdc

set view $build_dir/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}

# input checks with on-chip variation
# write_timing_model sets the derates aside while it takes setup and hold at the inputs, which left
# the hold input 39 ps short of flat timing. Each value is taken again here with the derates in place
# (data delay from the port, minus the capture clock's own latency, plus the check) and written over
# the view's. Reconvergence credit and uncertainty stay out, since the top adds its own.
sta::set_crpr_enabled 0
set_clock_uncertainty 0 [all_clocks]
# Each check is taken at its worst edge within the view's input limit (below): setup at the 100 ps
# limit, hold at an ideal edge. Taken at an ideal edge for both, setup read 10 to 24 ps better through
# the view than flat, where the top drives the inputs with edges up to that limit.
set view_input_transition 100
set_input_transition -max $view_input_transition [all_inputs -no_clocks]
set_input_transition -min 0 [all_inputs -no_clocks]
set margins {}
set bounded {}
foreach port [all_inputs -no_clocks] {
  foreach rise_fall {rise fall} {
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -${rise_fall}_from $port -path_delay $side \
        -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        if {[$end is_path_delay]} {
          # an input bounded by set_max_delay alone (an asynchronous reset) keeps the model's own value
          dict set bounded [list [get_full_name $port] $check $rise_fall] 1
        }
        if {![$end is_check]} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set clock [$end target_clk_delay]
        set margin [sta::time_sta_ui [expr {$side eq "max" ? $data - $clock + [$end margin] \
          : $clock - $data + [$end margin]}]]
        set key [list [get_full_name $port] $check $rise_fall]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
}

set channel [open $view]
set lines [split [read $channel] \n]
close $channel
set pin ""
set check ""
set rise_fall ""
set replaced 0
set index 0
# the top must drive every tile input with an edge no slower than the setup checks were taken at
set limited 0
set limited_inputs {}
foreach port [all_inputs -no_clocks] {
  lappend limited_inputs [get_full_name $port]
}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [lsearch -exact $limited_inputs $pin] >= 0} {
    # The checks above hold for edges like the tile's own, so the view limits the top's edges at
    # its inputs. Without a limit the top drove 560 tile inputs with edges over 320 ps at SS.
    lset lines $index "$line\n${indent}max_transition : $view_input_transition;"
    incr limited
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type : (setup|hold)_falling;} $line]} {
    error "$pin has a falling-edge check, which the margins above do not tell apart"
  } elseif {[regexp {timing_type : } $line]} {
    set check ""
  } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> rise_fall]} {
  } elseif {$check ne "" && [regexp {^(\s*values\(")(-?[0-9.]+)("\);)$} $line -> head value tail]} {
    set key [list $pin $check $rise_fall]
    if {![dict exists $margins $key] && [dict exists $bounded $key]} {
      incr index
      continue
    }
    if {![dict exists $margins $key]} {
      error "no $check path from $pin ($rise_fall) for the view's value $value"
    }
    lset lines $index [format "%s%.5f%s" $head [dict get $margins $key] $tail]
    incr replaced
  }
  incr index
}
if {$replaced != [dict size $margins]} {
  error "the view has $replaced setup and hold values where [dict size $margins] were found"
}
if {$limited != [llength $limited_inputs]} {
  error "the view limits the edges at $limited inputs of [llength $limited_inputs]"
}
set channel [open $view w]
puts -nonewline $channel [join $lines \n]
close $channel

# own insertion for the top's tree, as late arrivals from the port to the register clock pins
if {$::clock_tree_built} {
  set earliest 1e9
  set latest -1e9
  set pins [all_registers -clock_pins]
  if {[llength $pins] == 0} {
    error "no register clock pin in $design"
  }
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  set channel [open $build_dir/views/${design}_$corner.insertion w]
  puts $channel [format "set ${design}_insertion(%s) {%.1f %.1f}" $corner $earliest $latest]
  close $channel
}
