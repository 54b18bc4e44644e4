foreach name {PROJECT_ROOT BUILD_DIR DESIGN STAGE OUT_DIR} {
  if {![info exists ::env($name)]} {
    error "hold_stages: $name is not set"
  }
}
set stage $::env(STAGE)
if {![dict exists {6_cts 1 7_groute 1 8_route 1 final 1} $stage]} {
  error "hold_stages: STAGE is $stage, not one of 6_cts 7_groute 8_route final"
}
set input_db [dict get {6_cts 6_cts.odb 7_groute 7_groute.odb 8_route 8_route.odb final final.odb} $stage]
set spefs {}
if {$stage eq "8_route"} {
  set spefs [list slow $::env(BUILD_DIR)/8_eco.spef fast $::env(BUILD_DIR)/8_eco.spef]
} elseif {$stage eq "final"} {
  if {![info exists ::env(SIGNOFF_DIR)]} {
    error "hold_stages: SIGNOFF_DIR is not set"
  }
  set spefs [list slow $::env(SIGNOFF_DIR)/parasitics/SS.spef fast $::env(SIGNOFF_DIR)/parasitics/FF.spef]
}
foreach file [concat $::env(BUILD_DIR)/$input_db [dict values $spefs]] {
  if {![file exists $file]} {
    error "hold_stages: no file $file"
  }
}
set out $::env(OUT_DIR)
file mkdir $out

set ::env(CORNERS) {slow fast}
source $::env(PROJECT_ROOT)/flow/load.tcl
set design $::env(DESIGN)
set sdc $project_root/constraints/$design.flow.sdc
set ::clock_tree_built 1

# Wires as each stage saw them, with the constraints read before or after them as the stage read
# them, since the port budgets count from the mean clock arrival that the timer sees at that point.
switch $stage {
  6_cts {
    # the tree stage estimated clock wires on one layer, M5 in the tile and clock_wire_layer at the top
    set_wire_rc -clock -layer [expr {[info exists clock_wire_layer] ? $clock_wire_layer : "M5"}]
    estimate_parasitics -placement
    read_sdc $sdc
  }
  7_groute {
    # one full global route, where the stage ended on incremental ones after its repair
    read_sdc $sdc
    set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
    if {[llength $route_adjustment] == 1} {
      set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
    } else {
      foreach {layer adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
      }
    }
    pin_access
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
  }
  default {
    foreach {corner spef} $spefs {
      read_spef -corner $corner $spef
    }
    read_sdc $sdc
  }
}
report_worst_slack -min
report_worst_slack -max

# endpoints, macro pins first, since all_registers also returns the data pins of a macro
set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
      dict set endpoints $pin macro_pin
    }
  }
}
foreach pin [all_registers -data_pins] {
  if {[dict exists $endpoints $pin]} {
    continue
  }
  set name [get_property $pin lib_pin_name]
  if {$name eq "SI"} {
    set class scan_input
  } elseif {$name eq "SE"} {
    set class scan_enable
  } else {
    set class data
  }
  dict set endpoints $pin $class
}

# all_registers leaves out the clock gates
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE}} {
      dict set endpoints $pin gate_enable
    }
  }
}
foreach port [all_outputs] {
  dict set endpoints $port output
}

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  return [format %.3f $value]
}

set channel [open $out/stage_$stage.tsv w]
puts $channel [join {endpoint class hold_ps setup_ps} \t]
set written 0
dict for {pin class} $endpoints {
  set hold [ps [get_property $pin slack_min]]
  set setup [ps [get_property $pin slack_max]]
  if {$hold eq "-" && $setup eq "-"} {
    continue
  }
  puts $channel [join [list [get_full_name $pin] $class $hold $setup] \t]
  incr written
}
close $channel
if {$written == 0} {
  error "hold_stages: no timed endpoint at $stage"
}
puts "hold_stages: $stage, [llength [[ord::get_db_block] getInsts]] cells, $written timed endpoints in $out/stage_$stage.tsv"
