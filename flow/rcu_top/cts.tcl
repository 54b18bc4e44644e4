set input_db 5_place.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
read_sdc $project_root/constraints/rcu_top.flow.sdc
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
set_dont_use *_ASAP7_75t_SL
file mkdir $build_dir/reports
set report $build_dir/reports/6_cts

# the tiles' own insertion comes with their timing views, one file a corner
foreach {corner view} $::env(EXTRA_LIBS) {
  if {[string match *rcu_tile_*.lib $view]} {
    source [file rootname $view].insertion
  }
}
foreach corner $corners {
  if {![info exists rcu_tile_insertion($corner)]} {
    error "no rcu_tile insertion at $corner beside the tile's views"
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc clock_buffer {name master x y input} {
  global db block dbu
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# every sink off the port net, to be hung on the trunk, the tile branches or the register taps
set tiles {}
set srams {}
set registers {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  switch -glob [[$inst getMaster] getName] {
    rcu_tile { lappend tiles $inst }
    fakeram_256x64 { lappend srams $inst }
    ICG* { lappend gates $iterm }
    default { lappend registers $iterm }
  }
  $iterm disconnect
}

# trunk from the corner pin north along the west edge into the band, then east to the centre gap
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set sram_box [[$block findInst u_replay.u_sram_a0_lo.u_macro] getBBox]
set centre_y [expr {([$sram_box yMin] + [$sram_box yMax]) / 2.0 / $dbu}]
set tile_box [[$block findInst u_tile4] getBBox]
set band_bottom [expr {[$tile_box yMax] / $dbu + 2.0}]
# The first trunk buffer stands at the pin, in the west port strip, where legalizing places it as a
# port buffer. Standing at the band's corner it left the port's net 80 um long, unbuffered, and the
# top's timing view put that wire in its clock pin's capacitance and in its clock-to-output arcs,
# which read hold at scan_out up to 3.38 ps better than flat timing (run release-1.3-b).
set clock_pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set trunk [clock_buffer clock_trunk_0 $trunk_buffer 1.0 [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2.0 / $dbu}] \
  $clock_net]
set trunk [clock_buffer clock_trunk_1 $trunk_buffer [expr {$centre_x / 2}] $band_bottom $trunk]
set centre [clock_buffer clock_centre $trunk_buffer $centre_x $centre_y $trunk]

# h-tree: one node in each operand's gap between its sram pairs, each feeding the north and south tile of two columns
set gap_west [expr {([[[$block findInst u_replay.u_sram_a1_hi.u_macro] getBBox] xMax] + [[[$block findInst u_replay.u_sram_a0_lo.u_macro] getBBox] xMin]) / 2.0 / $dbu}]
set gap_east [expr {2 * $centre_x - $gap_west}]
set node(west) [clock_buffer clock_node_west $trunk_buffer $gap_west $centre_y $centre]
set node(east) [clock_buffer clock_node_east $trunk_buffer $gap_east $centre_y $centre]
foreach tile $tiles {
  set box [$tile getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set north [expr {[$box yMin] > [$die yMax] / 2}]
  set y [expr {$north ? [$box yMin] / $dbu - 2.0 : [$box yMax] / $dbu + 2.0}]
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set branch [clock_buffer clock_[$tile getName] $cts_root_buffer $x $y $node($side)]
  [$tile findITerm clk] connect $branch
}

# register taps at the centre and at both nodes, each behind a delay chain that stands for the tiles' own tree
# the clock gates get taps of their own, since a gated branch lags its tap by the gate and its own tree
set taps {}
foreach side {west centre east} x [list $gap_west $centre_x $gap_east] source [list $node(west) $centre $node(east)] {
  foreach kind {register gate} offset {-4.0 4.0} {
    set name [expr {$kind eq "gate" ? "clock_gate_tap_$side" : "clock_tap_$side"}]
    set tap($side,$kind) [clock_buffer $name $cts_root_buffer $x [expr {$centre_y + $offset}] $source]
    set tap_chain($name) {}
    lappend taps $name
  }
}
foreach iterm [concat $registers $gates] {
  lassign [[$iterm getInst] getLocation] x y
  set x [expr {$x / double($dbu)}]
  if {$x < ($gap_west + $centre_x) / 2} {
    set side west
  } elseif {$x > ($gap_east + $centre_x) / 2} {
    set side east
  } else {
    set side centre
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
  $iterm connect $tap($side,$kind)
}

# one delay stage more or less ahead of a tap
proc lengthen_chain {name} {
  global block tap_chain stage_count tap_delay_buffer dbu
  set input [[$block findInst $name] findITerm A]
  set net [$input getNet]
  lassign [[$block findInst $name] getLocation] x y
  $input disconnect
  set stage ${name}_delay_[incr stage_count]
  $input connect [clock_buffer $stage $tap_delay_buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 2.0}] $net]
  lappend tap_chain($name) $stage
}
proc shorten_chain {name} {
  global block tap_chain
  set stage [$block findInst [lindex $tap_chain($name) end]]
  set upstream [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  set input [[$block findInst $name] findITerm A]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  set tap_chain($name) [lrange $tap_chain($name) 0 end-1]
}
set stage_count 0
foreach side {west centre east} {
  for {set stage 0} {$stage < $tap_delay_stages} {incr stage} {
    lengthen_chain clock_tap_$side
  }
}
legalize

# trees below the taps and the clock gates, and for apb_pclk
set tree_nets [list apb_pclk]
foreach name $taps {
  lappend tree_nets ${name}_clk
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The builder's dummy loads (185 inverters and buffers, 30.2 um2 and 0.25 mW at TT, in run
# release-1.3-b) even out the loads of its levels; the taps are balanced below by their delay
# chains, so they are left out.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets $tree_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load

# A leaf buffer further than leaf_buffer_reach from the centre of its sinks' bounding box is moved
# to that centre. The builder sets a leaf at its branch point, which on a small gated tree can lie
# far from the registers that the leaf drives, and the leaf's wire then carries their whole spread.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[string match clkbuf_* [$sink getName]] || [string match clock_* [$sink getName]]
        || [string match ICG* [[$sink getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || [llength $xs] == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set offset [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2))
    / double($dbu)}]
  if {$offset > $leaf_buffer_reach} {
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    puts [format "clock: %s moved %.1f um to the centre of its %d sinks" [$inst getName] $offset [llength $xs]]
    incr moved
  }
}
puts "clock: $moved leaf buffers moved"
estimate_parasitics -placement

# tap of each register, found up its clock path
proc tap_of {iterm} {
  for {set level 0} {$level < 32} {incr level} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clock_*tap_* [$driver getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return ""
}
foreach name $taps {
  set members($name) {}
}
set ungated {}
foreach pin [all_registers -clock_pins] {
  set clock_pin [sta::sta_to_db_pin $pin]
  set name [tap_of $clock_pin]
  if {$name ne ""} {
    lappend members($name) $pin
    if {[string match clock_tap_* $name]} {
      lappend ungated $clock_pin
    }
  }
}

# each sram gets a buffer of its own beside its clock pin, fed from the net above the nearest ungated leaf
# hung on the leaf itself, an sram came 40 to 70 ps after that leaf's registers, and fed two levels up, 50 ps before them
foreach sram $srams {
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach register $ungated {
    lassign [[$register getInst] getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $register
    }
  }
  foreach pin [[$best getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set leaf [[[$pin getInst] findITerm A] getNet]
    }
  }
  set branch [clock_buffer clock_[$sram getName] $sram_clock_buffer [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}] $leaf]
  $clock_pin connect $branch
  lappend members([tap_of $clock_pin]) [get_pins [$sram getName]/clk]
  puts "clock: [$sram getName] on [$leaf getName]"
}
legalize

# Port budgets follow the tree, so the constraints are read again once the tree's wires are
# estimated. The clocks are propagated first, since the estimate leaves out ideal clock nets.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $project_root/constraints/rcu_top.flow.sdc
source $project_root/flow/clock_leaves.tcl
size_clock_leaves $cts_leaf_ladder $cts_leaf_slew
estimate_parasitics -placement

# delay chains sized so that each tap's registers and srams centre on the tiles' flops at both corners
# the middle of each tap's range is matched rather than its mean, since the srams come late on theirs
set clock_report $report.latency.txt
source $project_root/flow/rcu_top/report_clock.tcl
for {set round 0} {$round < $balance_rounds} {incr round} {
  foreach name $taps {
    if {[llength $tap_chain($name)] > 0} {
      set stage [lindex $tap_chain($name) 0]
    }
  }
  set changed 0
  foreach name $taps {
    if {[llength $members($name)] == 0} {
      continue
    }
    set error 0.0
    foreach corner $corners {
      set arrivals {}
      foreach pin $members($name) {
        lappend arrivals [corner_arrival $pin $corner]
      }
      set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
      set stage_delay [expr {[corner_arrival [get_pins $stage/Y] $corner] - [corner_arrival [get_pins $stage/A] $corner]}]
      set error [expr {$error + ($middle - $tile_target($corner)) / $stage_delay / [llength $corners]}]
    }
    set change [expr {max(round(-$error), -[llength $tap_chain($name)])}]
    puts [format "clock: %s %d sinks, %+.2f stages off, %d in chain" $name [llength $members($name)] $error [llength $tap_chain($name)]]
    for {} {$change > 0} {incr change -1} {
      lengthen_chain $name
      incr changed
    }
    for {} {$change < 0} {incr change} {
      shorten_chain $name
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  legalize
  estimate_parasitics -placement
  source $project_root/flow/rcu_top/report_clock.tcl
}

# chains in clock order
source $project_root/flow/scan_stitch.tcl
source $project_root/flow/scan_order.tcl
restitch_by_clock $core_chains left {*sync_stage1*}
restitch_by_clock $apb_chains left {*sync_stage1*}
estimate_parasitics -placement

report_clock_skew > $report.skew.txt
report_clock_latency -include_internal_latency >> $report.skew.txt
report_worst_slack -max > $report.pre_repair.txt
report_worst_slack -min >> $report.pre_repair.txt
write_db $build_dir/6_cts_tree.odb

source $project_root/flow/cts_repair.tcl
