# Liberty view of one level at one corner, taken from timing of the routed database on its own
# extraction. The caller has read the database, the libraries of one corner and the parasitics,
# and sets design, corner, view_mode, view_library, view_file and view_header.

# per level: clock ports, ports that no mode times, asynchronous inputs, ports cut in a mode
set view_levels {
  rcu_tile {clocks {clk} untimed {scan_en} asynchronous {} cut {}}
  rcu_top {clocks {clk apb_pclk} untimed {scan_en} asynchronous {rst_n apb_presetn}
    cut {func {scan_in* scan_out*}}}
}
set view_periods {func {clk 943 apb_pclk 10000} shift {clk 4000 apb_pclk 4000} both {clk 943 apb_pclk 10000}}
set view_conditions {
  slow {process 1.0 voltage 0.63 temperature 100}
  typical {process 1.0 voltage 0.70 temperature 25}
  fast {process 1.0 voltage 0.77 temperature 0}
}

# table indices
# data edges up to the inputs' limit, clock edges around the 14 to 16 ps that the top's tree gives
# the tiles at SS, and loads up to four times the largest tile output net at the top
set data_transitions {5 15 30 50 75 100}
set clock_transitions {5 15 30 60}
set output_loads {1 3 6 12 24 48 96 144}

set level [dict get $view_levels $design]
set clock_ports [dict get $level clocks]
set untimed [dict get $level untimed]
if {[dict exists $level cut $view_mode]} {
  lappend untimed {*}[dict get $level cut $view_mode]
}
set asynchronous [dict get $level asynchronous]

# ports by role
set clock_names {}
set inputs {}
set outputs {}
set ignored {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    lappend clock_names $name
    continue
  }
  set skip 0
  foreach pattern $untimed {
    if {[string match $pattern $name]} { set skip 1 }
  }
  # an unread input has no path, though OpenSTA can still give its port a slack of 0
  set net [get_nets -quiet $name]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    set skip 1
  }
  if {$skip} {
    lappend ignored $name
  } elseif {[get_property $port direction] eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
if {[llength $clock_names] != [llength $clock_ports]} {
  error "$design has clock ports [lsort $clock_names], expected [lsort $clock_ports]"
}

# characterization constraints
# the block's own derates, no uncertainty and no reconvergence credit, since the reader adds its own
foreach clock $clock_ports {
  create_clock -name $clock -period [dict get $view_periods $view_mode $clock] [get_ports $clock]
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[llength $clock_ports] > 1} {
  # each port is judged against its own clock, and the crossings inside are the block's own
  set groups {}
  foreach clock $clock_ports {
    lappend groups -group [get_clocks $clock]
  }
  set_clock_groups -asynchronous {*}$groups
}
proc view_derates {scale} {
  set_timing_derate -early [expr {1.0 - 0.05 * $scale}] -cell_delay
  set_timing_derate -late [expr {1.0 + 0.05 * $scale}] -cell_delay
  set_timing_derate -early [expr {1.0 - 0.05 * $scale}] -net_delay
  set_timing_derate -late [expr {1.0 + 0.05 * $scale}] -net_delay
  set macros [get_lib_cells -quiet */fakeram_256x64]
  if {[llength $macros]} {
    set_timing_derate -early [expr {1.0 - 0.10 * $scale}] -cell_delay $macros
    set_timing_derate -late [expr {1.0 + 0.10 * $scale}] -cell_delay $macros
  }
}
view_derates 1
# OpenSTA passes no edge through a clock gate that scan_en holds enabled with the kit's Liberty, so
# shift mode leaves scan_en free, which enables every conditional check of both modes
if {$view_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
sta::set_crpr_enabled 0

proc pin_of {name} { sta::get_port_pin [get_ports $name] }

# a slack read straight after a constraint change can be stale, so every search is finished first
proc searched {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# the clock of every timed port, from which clock's delays give it a finite slack
set port_clock {}
foreach clock $clock_ports {
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  searched
  foreach name [concat $inputs $outputs] {
    if {[finite [get_property [pin_of $name] slack_max]] || [finite [get_property [pin_of $name] slack_min]]} {
      if {[dict exists $port_clock $name]} {
        error "$name is timed against [dict get $port_clock $name] and $clock"
      }
      dict set port_clock $name $clock
    }
  }
  unset_input_delay -clock $clock [get_ports $inputs]
  unset_output_delay -clock $clock [get_ports $outputs]
}
foreach clock $clock_ports {
  set ports [dict keys [dict filter $port_clock value $clock]]
  set clocked_inputs [lmap name $ports { if {$name ni $inputs} continue; set name }]
  if {[llength $clocked_inputs]} {
    set_input_delay 0 -clock $clock [get_ports $clocked_inputs]
  }
}
# an asynchronous input is bounded by its data delay alone, as the block's constraints bound it
foreach name $asynchronous {
  if {$name ni $inputs} { error "asynchronous input $name is not a timed input of $design" }
  set_max_delay -ignore_clock_latency 0 -from [get_ports $name]
  set_false_path -hold -from [get_ports $name]
}

# input checks over the data edge and the clock edge
# setup: data late minus clock early plus the register's setup, so the period falls out of the slack
set checks {}
foreach data $data_transitions {
  set_input_transition $data [get_ports $inputs]
  foreach edge $clock_transitions {
    set_input_transition $edge [get_ports $clock_ports]
    searched
    foreach name $inputs {
      if {![dict exists $port_clock $name]} continue
      set period [dict get $view_periods $view_mode [dict get $port_clock $name]]
      set pin [pin_of $name]
      foreach rise_fall {rise fall} {
        set setup [get_property $pin slack_max_$rise_fall]
        set hold [get_property $pin slack_min_$rise_fall]
        if {[finite $setup]} {
          set value [expr {$name in $asynchronous ? -$setup : $period - $setup}]
          dict lappend checks [list $name setup $rise_fall] $value
        }
        if {[finite $hold]} {
          dict lappend checks [list $name hold $rise_fall] [expr {-$hold}]
        }
      }
    }
  }
}
set grid [expr {[llength $data_transitions] * [llength $clock_transitions]}]
dict for {key values} $checks {
  if {[llength $values] != $grid} {
    error "$key is checked at [llength $values] of $grid table points"
  }
}

# clock-to-output arcs over the clock edge and the load, without derates, since the reader applies its own
# A set_load on a port drops the parasitics of its net in OpenSTA once timing has been found, so the
# wires are read again at every load, and every output net must show the same wire at each.
view_derates 0
set scene [sta::cmd_scene]
set found {}
set wires {}
foreach load $output_loads {
  set_load $load [get_ports $outputs]
  view_parasitics
  foreach edge $clock_transitions {
    set_input_transition $edge [get_ports $clock_ports]
    searched
    foreach name $outputs {
      if {![dict exists $port_clock $name]} continue
      set wire [expr {[[get_nets $name] capacitance $scene max] * 1e15 - $load}]
      if {![dict exists $wires $name]} {
        dict set wires $name $wire
      } elseif {abs($wire - [dict get $wires $name]) > 0.01} {
        error "$name shows [format %.3f $wire] fF of wire at a load of $load fF and [format %.3f [dict get $wires $name]] fF before"
      }
      set pin [pin_of $name]
      set vertex [lindex [$pin vertices] 0]
      foreach rise_fall {rise fall} {
        foreach side {max min} {
          set arrival [get_property $pin arrival_${side}_$rise_fall]
          if {![finite $arrival]} {
            error "$name has no $side $rise_fall arrival at a clock edge of $edge ps and a load of $load fF"
          }
          dict set found [list $name $side delay $rise_fall $edge $load] $arrival
          dict set found [list $name $side slew $rise_fall $edge $load] [sta::time_sta_ui [$vertex slew $rise_fall $side]]
        }
      }
    }
  }
}
set arcs {}
foreach name $outputs {
  if {![dict exists $port_clock $name]} continue
  foreach side {max min} {
    foreach kind {delay slew} {
      foreach rise_fall {rise fall} {
        foreach edge $clock_transitions {
          foreach load $output_loads {
            dict lappend arcs [list $name $side $kind $rise_fall] [dict get $found [list $name $side $kind $rise_fall $edge $load]]
          }
        }
      }
    }
  }
}
view_derates 1

# Liberty text
proc table {values rows} {
  set lines {}
  set columns [expr {[llength $values] / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    set slice [lrange $values [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]
    lappend lines "\"[join [lmap value $slice { format %.3f $value }] {, }]\""
  }
  return [join $lines ", \\\n            "]
}
proc index {values} { join [lmap value $values { format %g $value }] {, } }

set scene [sta::cmd_scene]
set text {}
lappend text "/* $view_header */"
lappend text "library ($view_library) {"
foreach line {
  {delay_model : table_lookup;}
  {time_unit : "1ps";}
  {voltage_unit : "1V";}
  {current_unit : "1mA";}
  {pulling_resistance_unit : "1kohm";}
  {leakage_power_unit : "1pW";}
  {capacitive_load_unit (1, ff);}
  {input_threshold_pct_rise : 50;}
  {input_threshold_pct_fall : 50;}
  {output_threshold_pct_rise : 50;}
  {output_threshold_pct_fall : 50;}
  {slew_lower_threshold_pct_rise : 10;}
  {slew_lower_threshold_pct_fall : 10;}
  {slew_upper_threshold_pct_rise : 90;}
  {slew_upper_threshold_pct_fall : 90;}
  {slew_derate_from_library : 1.0;}
} {
  lappend text "  $line"
}
dict with view_conditions $corner {
  lappend text "  nom_process : $process;" "  nom_voltage : $voltage;" "  nom_temperature : $temperature;"
}
lappend text "  lu_table_template (view_check) {" \
  "    variable_1 : constrained_pin_transition;" "    variable_2 : related_pin_transition;" \
  "    index_1 (\"[index $data_transitions]\");" "    index_2 (\"[index $clock_transitions]\");" "  }"
lappend text "  lu_table_template (view_delay) {" \
  "    variable_1 : input_net_transition;" "    variable_2 : total_output_net_capacitance;" \
  "    index_1 (\"[index $clock_transitions]\");" "    index_2 (\"[index $output_loads]\");" "  }"

# buses from the port names
set widths {}
foreach name [concat $clock_names $inputs $outputs $ignored] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend widths $base $bit
  }
}
dict for {base bits} $widths {
  set high [tcl::mathfunc::max {*}$bits]
  set low [tcl::mathfunc::min {*}$bits]
  if {[llength $bits] != $high - $low + 1} { error "bus $base has gaps" }
  lappend text "  type ($base) {" "    base_type : array;" "    data_type : bit;" \
    "    bit_width : [llength $bits];" "    bit_from : $high;" "    bit_to : $low;" "  }"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2}]
lappend text "  cell ($design) {" "    area : [format %.3f $area];" "    is_macro_cell : true;"

proc pin_text {name} {
  upvar #0 clock_names clock_names inputs inputs outputs outputs port_clock port_clock checks checks \
    arcs arcs scene scene data_transitions data_transitions clock_transitions clock_transitions \
    output_loads output_loads
  set port [get_ports $name]
  set direction [get_property $port direction]
  set lines [list "pin (\"$name\") {" "  direction : $direction;"]
  if {$direction eq "input"} {
    set net [get_nets -quiet $name]
    set high 0.0
    set low 0.0
    if {$net ne ""} {
      set high [expr {[$net capacitance $scene max] * 1e15}]
      set low [expr {[$net capacitance $scene min] * 1e15}]
    }
    lappend lines [format "  capacitance : %.4f;" $high] [format "  rise_capacitance_range (%.4f, %.4f);" $low $high] \
      [format "  fall_capacitance_range (%.4f, %.4f);" $low $high]
  } else {
    lappend lines "  capacitance : 0;"
  }
  if {$name in $clock_names} {
    lappend lines "  clock : true;" "  max_transition : [lindex $clock_transitions end];"
  } elseif {$name in $inputs} {
    lappend lines "  max_transition : [lindex $data_transitions end];"
    foreach check {setup hold} {
      if {![dict exists $checks [list $name $check rise]] && ![dict exists $checks [list $name $check fall]]} continue
      lappend lines "  timing () {" "    related_pin : \"[dict get $port_clock $name]\";" \
        "    timing_type : ${check}_rising;"
      foreach rise_fall {rise fall} {
        if {![dict exists $checks [list $name $check $rise_fall]]} continue
        lappend lines "    ${rise_fall}_constraint (view_check) {" \
          "      values ([table [dict get $checks [list $name $check $rise_fall]] [llength $data_transitions]]);" "    }"
      }
      lappend lines "  }"
    }
  } elseif {$name in $outputs && [dict exists $port_clock $name]} {
    lappend lines "  max_capacitance : [lindex $output_loads end];"
    # The late and early arcs are told apart by complementary conditions on the pin's own state,
    # which no case analysis reaches, because OpenSTA keeps one unconditional arc for a pin pair
    # and role. A reader enables both, and takes the later for setup and the earlier for hold.
    foreach side {max min} condition [list $name "!$name"] {
      lappend lines "  timing () {" "    related_pin : \"[dict get $port_clock $name]\";" \
        "    timing_type : rising_edge;" "    when : \"$condition\";" "    sdf_cond : \"$condition\";"
      foreach {group kind rise_fall} {cell_rise delay rise rise_transition slew rise cell_fall delay fall fall_transition slew fall} {
        lappend lines "    $group (view_delay) {" \
          "      values ([table [dict get $arcs [list $name $side $kind $rise_fall]] [llength $clock_transitions]]);" "    }"
      }
      lappend lines "  }"
    }
  }
  lappend lines "}"
  return [lmap line $lines { string cat "    " $line }]
}

set emitted {}
foreach name [concat $clock_names $inputs $outputs $ignored] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    if {$base in $emitted} continue
    lappend emitted $base
    set members [lsort -integer -decreasing [dict get $widths $base]]
    set first "$base\[[lindex $members 0]\]"
    lappend text "    bus (\"$base\") {" "      bus_type : $base;" "      direction : [get_property [get_ports $first] direction];"
    foreach bit $members {
      lappend text {*}[lmap line [pin_text "$base\[$bit\]"] { string cat "  " $line }]
    }
    lappend text "    }"
  } else {
    lappend text {*}[pin_text $name]
  }
}
lappend text "  }" "}"

set channel [open $view_file w]
puts $channel [join $text \n]
close $channel
puts "view: [llength $inputs] timed inputs, [llength $outputs] timed outputs, [llength $ignored] untimed, [dict size $checks] check tables, [expr {[dict size $arcs] / 4}] arc pairs, written to $view_file"
