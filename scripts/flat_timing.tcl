set root $::env(PROJECT_ROOT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_RUN_DIR)
set insertion_limit $::env(FLAT_INSERTION_PS)
set skew_limit $::env(FLAT_SKEW_PS)
set problems {}
file mkdir $out

source [file join $root scripts flat_endpoints.tcl]
source [file join $root scripts flat_read.tcl]

# cell libraries, as the flow reads them
set process [dict get {slow SS typical TT fast FF} $corner]
read_cell_libraries $process [file join $out liberty]

# netlists, and every other leaf has a cell view
read_flat_netlists
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} continue
  # taps have no timing view and no pins in the netlist
  set pins [$instance pin_iterator]
  if {[$pins has_next]} { lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])" }
  $pins finish
}
if {[llength $unlinked]} {
  problem "[llength $unlinked] unlinked instances: [join [lrange $unlinked 0 4] {, }]"
}

# engine-facing port registers, found before case analysis so that both modes take the same set
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [$pin instance]] $pin
}
set port_registers {}
set unregistered {}
foreach pin [concat \
    [get_fanout -from [get_ports {a_* b_* step_* res_*}] -endpoints_only -flat] \
    [get_fanin -to [get_ports mis_*] -startpoints_only -flat]] {
  set instance [get_full_name [$pin instance]]
  if {[$pin is_top_level_port] || ![dict exists $clock_pin_of $instance]} {
    lappend unregistered [get_full_name $pin]
  } else {
    dict set port_registers $instance [dict get $clock_pin_of $instance]
  }
}
if {[llength $unregistered]} {
  problem "[llength $unregistered] engine port paths end elsewhere than at a register: [join [lrange $unregistered 0 4] {, }]"
}
if {![dict size $port_registers]} {
  problem "no engine port register found"
}

# parasitics, the tile's once for every copy
read_flat_parasitics $process

# clock-path slew limits, as the SDC sets them on each clock
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::flat_set_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    dict lappend ::clock_slew_limits [sta::get_name $clock] [list $transition [sta::time_sta_ui $slew]]
  }
  ::flat_set_slew_limit_clk $clock $transition $path_type $min_max $slew
}

# constraints, with the settings of a sign-off timing session
set ::clock_tree_built 1
set sdc $::env(FLAT_SDC)
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# parasitic annotation of every driver that has a load
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return 1 }
  set found 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { set found 1 }
    }
    $edges finish
  }
  return $found
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set channel [open $out/annotation.txt]
set unannotated {}
set partial {}
set list unannotated
while {[gets $channel line] >= 0} {
  if {[string match "Found * partially unannotated*" $line]} { set list partial }
  # drivers stand one space in, their unannotated loads two
  if {![regexp {^ (\S+)$} $line -> name] || ![loaded $name]} continue
  lappend $list $name
}
close $channel
if {[llength $unannotated]} {
  problem "[llength $unannotated] loaded drivers carry no parasitics (annotation.txt): [join [lrange $unannotated 0 4] {, }]"
}
if {[llength $partial]} {
  problem "[llength $partial] drivers are partly annotated (annotation.txt): [join [lrange $partial 0 4] {, }]"
}

judge_slack
engine_sides block

report_checks -path_delay max -group_path_count 20 -format end > $out/setup_endpoints.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_endpoints.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $out/hold_paths.txt

judge_unconstrained $out

# flat clock report, latency midway between the early and late rising arrival at each pin
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set sinks [all_registers -clock [get_clocks clk] -clock_pins]
foreach pin [get_pins -hierarchical -quiet */clk] {
  if {[get_property [$pin instance] ref_name] eq "fakeram_256x64" && $pin ni $sinks} {
    lappend sinks $pin
  }
}
set groups {}
set unreached {}
foreach pin $sinks {
  set cell [get_property [$pin instance] ref_name]
  set name [get_full_name $pin]
  set value [latency $pin]
  if {$value eq ""} {
    lappend unreached $name
    continue
  }
  if {$cell eq "fakeram_256x64"} {
    set group "SRAM clock pins"
  } elseif {[regexp {^(u_tile\d+)/} $name -> tile]} {
    set group "$tile registers"
  } else {
    set group "top registers"
  }
  dict lappend groups $group [list $value $name $pin]
}
if {[llength $unreached]} {
  problem "clk reaches [llength $unreached] sinks at no arrival: [join [lrange $unreached 0 4] {, }]"
}
if {![dict size $groups]} {
  problem "clk reaches no register"
}

# tile clock pins on the die, from the layouts
proc def_text {file pattern {after 0}} {
  return [exec grep -m1 -A$after -E $pattern $file]
}
set distances {}
if {[catch {
  set top_def $::env(TOP_DEF)
  set tile_def $::env(TILE_DEF)
  regexp {MICRONS (\d+)} [def_text $top_def {^UNITS DISTANCE}] -> top_units
  regexp {MICRONS (\d+)} [def_text $tile_def {^UNITS DISTANCE}] -> tile_units
  regexp {\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} [def_text $tile_def {^DIEAREA}] -> left bottom right top
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  regexp {(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} [def_text $top_def {^ *- clk \+ NET } 6] -> clock_x clock_y
  regexp {(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} [def_text $tile_def {^ *- clk \+ NET } 6] -> pin_x pin_y
  set pin_x [expr {($pin_x - $left) * double($top_units) / $tile_units}]
  set pin_y [expr {($pin_y - $bottom) * double($top_units) / $tile_units}]
  set width [expr {$width * double($top_units) / $tile_units}]
  set height [expr {$height * double($top_units) / $tile_units}]
  foreach line [split [exec grep -E {^ *- u_tile[0-9]+ rcu_tile } $top_def] \n] {
    if {![regexp {^ *- (u_tile\d+) rcu_tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> tile x y orient]} {
      error "unread tile placement: $line"
    }
    switch $orient {
      N { set point [list [expr {$x + $pin_x}] [expr {$y + $pin_y}]] }
      FS { set point [list [expr {$x + $pin_x}] [expr {$y + $height - $pin_y}]] }
      FN { set point [list [expr {$x + $width - $pin_x}] [expr {$y + $pin_y}]] }
      S { set point [list [expr {$x + $width - $pin_x}] [expr {$y + $height - $pin_y}]] }
      default { error "$tile is placed $orient" }
    }
    lassign $point x y
    dict set distances $tile [expr {(abs($x - $clock_x) + abs($y - $clock_y)) / double($top_units)}]
  }
} message]} {
  problem "tile positions not read from the layouts: $message"
}

# each tile: its clock pin, taken at the first cells inside, and its flops
set tile_rows {}
foreach index {0 1 2 3 4 5 6 7} {
  set tile u_tile$index
  set pin_latency ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
    set name [get_full_name $pin]
    if {![string match $tile/* $name] || [$pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set value [latency $pin]
    if {$value ne "" && ($pin_latency eq "" || $value > $pin_latency)} { set pin_latency $value }
  }
  if {$pin_latency eq "" || ![dict exists $groups "$tile registers"]} {
    problem "no clock arrival at $tile/clk or at its flops"
    continue
  }
  set flops [lsort -real -index 0 [dict get $groups "$tile registers"]]
  set distance [expr {[dict exists $distances $tile] ? [dict get $distances $tile] : ""}]
  lappend tile_rows [list $tile $distance $pin_latency [lindex $flops 0 0] [lindex $flops end 0]]
}

set channel [open $out/clock.txt w]
puts $channel "Clock clk from its port, mode $mode, corner $corner ($process), latency midway between early and late (ps)"
puts $channel ""
puts $channel [format "%-8s %9s %9s %9s %9s %9s" tile "pin (um)" "tile pin" earliest latest "own tree"]
foreach row $tile_rows {
  lassign $row tile distance pin_latency earliest latest
  set distance [expr {$distance eq "" ? "-" : [format %.1f $distance]}]
  puts $channel [format "%-8s %9s %9.1f %9.1f %9.1f %9.1f" $tile $distance $pin_latency $earliest $latest [expr {$latest - $pin_latency}]]
}
puts $channel ""
puts $channel [format "%-20s %7s %9s %9s  %s" group sinks earliest latest "latest sink"]
set all {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set sorted [lsort -real -index 0 [dict get $groups $group]]
  set all [concat $all $sorted]
  lassign [lindex $sorted 0] earliest
  lassign [lindex $sorted end] latest name
  puts $channel [format "%-20s %7d %9.1f %9.1f  %s" $group [llength $sorted] $earliest $latest $name]
}
puts $channel ""
foreach entry [lsort -real -index 0 [dict get $groups "SRAM clock pins"]] {
  lassign $entry value name
  puts $channel [format "%-40s %9.1f" $name $value]
}
set all [lsort -real -index 0 $all]
if {[llength $all]} {
  lassign [lindex $all 0] earliest early_pin
  lassign [lindex $all end] latest late_pin
} else {
  lassign {0 - 0 -} earliest early_pin latest late_pin
}
set skew [expr {$latest - $earliest}]
puts $channel ""
puts $channel [format "insertion  %7.1f ps at %s (limit %s ps)" $latest $late_pin $insertion_limit]
puts $channel [format "skew       %7.1f ps, earliest %s (limit %s ps)" $skew $early_pin $skew_limit]
puts [format "CLOCK %s %s sinks %d insertion %.1f ps skew %.1f ps" $mode $corner [llength $all] $latest $skew]
if {$latest > $insertion_limit} { problem [format "clock insertion %.1f ps over %s ps at %s" $latest $insertion_limit $late_pin] }
if {$skew > $skew_limit} { problem [format "clock skew %.1f ps over %s ps" $skew $skew_limit] }

# farthest tile, by its clock pin's distance from the clk pin
if {[llength $tile_rows] && [dict size $distances]} {
  lassign [lindex [lsort -real -index 1 $tile_rows] end] tile distance pin_latency tile_earliest tile_latest
  set line [format "farthest tile %s, %.1f um from the clk pin: pin %.1f ps, flops %.1f to %.1f ps, %.1f ps from the earliest sink" \
    $tile $distance $pin_latency $tile_earliest $tile_latest [expr {$tile_latest - $earliest}]]
  puts $channel $line
  puts "CLOCK $mode $corner $line"
}

# engine port registers against the engine's insertion target
set targets {}
if {[catch {source $::env(ENGINE_CLOCK)} message]} {
  problem "engine target not read: $message"
} elseif {![info exists engine_port_insertion] || ![dict exists $engine_port_insertion $corner target]
    || ![dict exists $engine_port_insertion $corner tolerance]} {
  problem "no engine target for $corner in $::env(ENGINE_CLOCK)"
} else {
  set target [dict get $engine_port_insertion $corner target]
  set tolerance [dict get $engine_port_insertion $corner tolerance]
  set offsets {}
  set unreached {}
  dict for {instance pin} $port_registers {
    set value [latency $pin]
    if {$value eq ""} {
      lappend unreached $instance
    } else {
      lappend offsets [list [expr {$value - $target}] $value [get_full_name $pin]]
    }
  }
  if {[llength $unreached]} {
    problem "clk reaches [llength $unreached] engine port registers at no arrival: [join [lrange $unreached 0 4] {, }]"
  }
  set offsets [lsort -real -index 0 $offsets]
  set report [open $out/port_registers.txt w]
  puts $report "Engine port registers, mode $mode, corner $corner, target $target ps, tolerance $tolerance ps"
  puts $report [format "%9s %9s  %s" offset latency "clock pin"]
  set outside {}
  foreach entry $offsets {
    lassign $entry offset value name
    puts $report [format "%+9.1f %9.1f  %s" $offset $value $name]
    if {abs($offset) > $tolerance} { lappend outside $entry }
  }
  close $report
  if {[llength $offsets]} {
    set low [lindex $offsets 0 1]
    set high [lindex $offsets end 1]
    set line [format "engine port registers %d at %.1f to %.1f ps, target %s ps within %s ps, %d outside" \
      [llength $offsets] $low $high $target $tolerance [llength $outside]]
    puts $channel $line
    puts "CLOCK $mode $corner $line"
  }
  if {[llength $outside]} {
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $outside {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0]
    problem [format "%d engine port registers outside %s +- %s ps, worst %+.1f ps at %s (port_registers.txt)" \
      [llength $outside] $target $tolerance [lindex $worst 1] [lindex $worst 3]]
  }
}

# the register that the SDC's port budgets count from in this session
foreach key [array names ::clock_arrival::chosen clk,*] {
  set reference $::clock_arrival::chosen($key)
  set line [format "port budgets count from %s at %.1f ps" [get_full_name $reference] [latency $reference]]
  puts $channel $line
  puts "NOTE $mode $corner: $line"
}

# slew at the sinks, and at every pin of each clock's tree against the SDC's clock-path limit
set slews {}
foreach entry $all {
  lassign $entry value name pin
  set vertex [lindex [$pin vertices] 0]
  lappend slews [list [sta::time_sta_ui [$vertex slew rise max]] $name]
}
set slews [lsort -real -index 0 $slews]
if {[llength $slews]} {
  puts $channel [format "slew       %7.1f ps at %s (largest at a sink)" {*}[lindex $slews end]]
}
set tree {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} continue
  set rise [sta::time_sta_ui [$vertex slew rise max]]
  set fall [sta::time_sta_ui [$vertex slew fall max]]
  foreach clock [get_property $pin clocks] {
    dict lappend tree [get_name $clock] [list $rise $fall [get_full_name $pin]]
  }
}
set slew_report [open $out/tree_slew.txt w]
puts $slew_report "Largest rise or fall slew on each clock's tree, mode $mode, corner $corner (ps)"
foreach clock [lsort [dict keys $tree]] {
  set pins [dict get $tree $clock]
  set ranked [lsort -real -decreasing -index 0 [lmap entry $pins {list [expr {max([lindex $entry 0], [lindex $entry 1])}] [lindex $entry 2]}]]
  set worst [lindex $ranked 0]
  puts $slew_report "\n$clock, [llength $pins] pins"
  foreach entry [lrange $ranked 0 19] {
    puts $slew_report [format "%9.1f  %s" {*}$entry]
  }
  if {![dict exists $clock_slew_limits $clock]} {
    puts $channel [format "tree slew  %7.1f ps at %s, %d pins of %s, not judged since the SDC sets no clock-path limit" \
      {*}$worst [llength $pins] $clock]
    continue
  }
  foreach limit [dict get $clock_slew_limits $clock] {
    lassign $limit transition slew_limit
    set index [dict get {rise {0} fall {1} rise_fall {0 1}} $transition]
    set measured [lsort -real -index 0 [lmap entry $pins {
      list [tcl::mathfunc::max {*}[lmap i $index {lindex $entry $i}]] [lindex $entry 2]
    }]]
    set over {}
    foreach entry $measured {
      if {[lindex $entry 0] > $slew_limit} { lappend over $entry }
    }
    puts $channel [format "tree slew  %7.1f ps at %s, %d pins of %s, %s limit %s ps, %d pins over" \
      {*}[lindex $measured end] [llength $pins] $clock $transition $slew_limit [llength $over]]
    if {[llength $over]} {
      problem [format "clock slew %.1f ps at %s over %s ps (%s), %d pins of %s over" \
        {*}[lindex $measured end] $slew_limit $transition [llength $over] $clock]
    }
  }
}
close $slew_report
foreach clock [dict keys $clock_slew_limits] {
  if {![dict exists $tree $clock]} { problem "the SDC limits the slew of $clock, which reaches no pin" }
}
if {![dict size $tree]} {
  problem "no clock tree pin found"
}
close $channel

set channel [open $out/problems.txt w]
foreach text $problems { puts $channel $text }
close $channel
puts "DONE $mode $corner [llength $problems] problems"
