set input_db 5_place.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
read_sdc $project_root/constraints/rcu_top.flow.sdc
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
set_dont_use *_ASAP7_75t_SL
file mkdir $build_dir/reports
set report $build_dir/reports/6_cts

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
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  switch [[$inst getMaster] getName] {
    rcu_tile { lappend tiles $inst }
    fakeram_256x64 { lappend srams $inst }
    default { lappend registers $iterm }
  }
  $iterm disconnect
}

# trunk from the corner pin north along the west edge into the band, then east to the centre gap
# the band holds the only rows, so the first buffer stands at its southwest corner
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set sram_box [[$block findInst u_replay.u_sram_a0_lo.u_macro] getBBox]
set centre_y [expr {([$sram_box yMin] + [$sram_box yMax]) / 2.0 / $dbu}]
set tile_box [[$block findInst u_tile4] getBBox]
set band_bottom [expr {[$tile_box yMax] / $dbu + 2.0}]
set trunk [clock_buffer clock_trunk_0 $trunk_buffer 1.0 $band_bottom $clock_net]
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
foreach side {west centre east} x [list $gap_west $centre_x $gap_east] source [list $node(west) $centre $node(east)] {
  set net $source
  for {set stage 0} {$stage < $tap_delay_stages} {incr stage} {
    set net [clock_buffer clock_delay_${side}_$stage $tap_delay_buffer $x [expr {$centre_y - 6.0}] $net]
  }
  set tap($side) [clock_buffer clock_tap_$side $cts_root_buffer $x [expr {$centre_y - 4.0}] $net]
}
foreach iterm $registers {
  lassign [[$iterm getInst] getLocation] x y
  set x [expr {$x / double($dbu)}]
  if {$x < ($gap_west + $centre_x) / 2} {
    set side west
  } elseif {$x > ($gap_east + $centre_x) / 2} {
    set side east
  } else {
    set side centre
  }
  $iterm connect $tap($side)
}
detailed_placement

# trees below the taps and the clock gates, and for apb_pclk
set tree_nets [list [$tap(west) getName] [$tap(centre) getName] [$tap(east) getName] apb_pclk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_wire_rc -clock -layer M7
clock_tree_synthesis -clk_nets $tree_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay
estimate_parasitics -placement

# each sram hangs on the leaf net of the nearest register clocked straight from the tree
foreach sram $srams {
  lassign [$sram getLocation] x y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || ![string match BUF* [$driver getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  [$sram findITerm clk] connect $best
  puts "clock: [$sram getName] on [$best getName]"
}
detailed_placement

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $project_root/constraints/rcu_top.flow.sdc
estimate_parasitics -placement
report_clock_skew > $report.skew.txt
report_clock_latency -include_internal_latency >> $report.skew.txt
report_worst_slack -max > $report.pre_repair.txt
report_worst_slack -min >> $report.pre_repair.txt
write_db $build_dir/6_cts_tree.odb

source $project_root/flow/cts_repair.tcl
