set input_db 8_route.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
set design $::env(DESIGN)

# flavour swaps found on extracted wires, made on the routed database as read, since extraction drops
# the router's patches
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $build_dir/reports/8_eco.swaps.txt]
set count 0
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master twin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco: $name is not a $master in 8_route.odb"
  }
  if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
    error "eco: no cell $twin for $name"
  }
  $inst swapMaster [$db findMaster $twin]
  incr count
}
close $channel
puts "eco: $count cells swapped"

# Hold on extracted wires in the flow's mode, which keeps the functional paths and the scan paths
# (scan_en free, scan ports' hold kept), so one pass covers both sign-off modes. The wires are the
# swap analysis's extraction, read back rather than extracted again, so the database stays as routed.
foreach corner $corners {
  read_spef -corner $corner $build_dir/8_eco.spef
}
set ::clock_tree_built 1
read_sdc $project_root/constraints/$design.flow.sdc
set report $build_dir/reports/8_eco_hold
report_worst_slack -min > $report.before.txt
report_worst_slack -max >> $report.before.txt

# Delay cells go in where a hold path leaves the setup paths that share its endpoint: at the input
# pin of the path with the most setup slack, so that a register whose enable is setup-critical and
# whose data is hold-critical gets its delay on the data side only. A pin qualifies when its setup
# slack stays above eco_setup_keep after the cells' delay at the slow corner. The target covers the
# 0.9 ps by which sign-off read the top's hold below this stage's own figure in the second pass; a
# level may raise it in its settings.
if {![info exists eco_hold_target]} {
  set eco_hold_target 3.0
}
# The delay cell is the kit's HB1xp67 in RVT, the smallest of its delay cells (four sites): in the
# kit's Liberty at 1.44 fF and 20 ps of input slew it gives 20.4 ps rising at FF where BUFx2 in RVT
# gives 17.1, for 0.0583 um2 against 0.0729. Each cell is counted at the hold gain that BUFx2 was
# counted at, 8 ps at FF, which HB1xp67 exceeds at every load of the tables. Its cost to setup at SS
# is BUFx2's 22 ps plus the two cells' difference there, up to 18 ps at 2.88 fF (53.1 against
# 35.2 ps rising). The wider HB2xp67 to HB4xp67 are left out here, where a cell is placed beside a
# pin that may stand next to an SRAM's input (the global-route stage's DPL-0036 with HB4xp67).
set eco_delay_cell HB1xp67_ASAP7_75t_R
set eco_delay_fast 8.0
set eco_delay_slow 40.0
set eco_setup_keep 10.0
set eco_sibling_margin 10.0
set repairs {}
set unrepaired {}
# the paths are read out first, since a later pin query runs a new search that frees them
set paths {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $eco_hold_target] {
  set pins {}
  foreach point [get_property $end points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  lappend paths [list [sta::time_sta_ui [$end slack]] $pins]
}
foreach path $paths {
  lassign $path slack pins
  set endpoint [lindex $pins end]
  set cells [expr {int(ceil(($eco_hold_target - $slack) / $eco_delay_fast))}]
  set best ""
  set best_setup -1e9
  # the start point (a register's clock pin or a port) is never delayed
  foreach name [lrange $pins 1 end] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      # the ports' own buffers stay alone on their nets
      continue
    }
    # a port's buffer stands in a port strip, where no delay cell can be placed beside it
    set at_port 0
    foreach other [[$iterm getInst] getITerms] {
      if {[$other getNet] ne "NULL" && [llength [[$other getNet] getBTerms]]} {
        set at_port 1
      }
    }
    if {$at_port} {
      continue
    }
    # A delay cell takes its pin off the net, which is then routed again without it, so the other
    # loads can arrive earlier. In a trial on the second pass's top a sibling lost 9 ps of hold that
    # way, so a net whose other loads are near their hold limit is left alone.
    set siblings_near 0
    foreach other_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_full_name $other_pin] eq $name || [get_property $other_pin direction] ne "input"} {
        continue
      }
      set other_hold [get_property $other_pin slack_min]
      if {$other_hold ne "" && $other_hold ne "INF" && $other_hold < $eco_hold_target + $eco_sibling_margin} {
        set siblings_near 1
        break
      }
    }
    if {$siblings_near} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup eq "INF"} {
      set setup 1e6
    }
    if {$setup > $best_setup} {
      set best $name
      set best_setup $setup
    }
  }
  if {$best eq "" || $best_setup - $cells * $eco_delay_slow < $eco_setup_keep} {
    lappend unrepaired [list $endpoint $slack $best_setup]
    continue
  }
  if {![dict exists $repairs $best] || [dict get $repairs $best] < $cells} {
    dict set repairs $best $cells
  }
}
puts "eco: [llength $paths] hold endpoints under $eco_hold_target ps, [dict size $repairs] pins to delay,\
  [llength $unrepaired] left"
foreach entry $unrepaired {
  puts [format "eco: no pin to delay for %s (hold %.2f ps)" [lindex $entry 0] [lindex $entry 1]]
}

set touched {}
if {[dict size $repairs]} {
  set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
  global_route -start_incremental
  set old_insts [$block getInsts]
  set serial 0
  dict for {key cells} $repairs {
    set pin [get_pins $key]
    set iterm [sta::sta_to_db_pin $pin]
    lappend touched [[$iterm getNet] getName]
    # at the pin itself, since a tile's pin lies far from the tile's origin
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set i 0} {$i < $cells} {incr i} {
      set buffer [insert_buffer -buffer_cell $eco_delay_cell -load_pins [list $pin] \
        -location $location -buffer_name eco_hold_${serial} -net_name eco_hold_${serial}_net]
      incr serial
    }
  }
  puts "eco: $serial delay cells on [dict size $repairs] pins"

  # only the new cells move
  foreach inst $old_insts {
    set status($inst) [$inst getPlacementStatus]
    if {$status($inst) eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  # The port strips stay as routed, since this stage resizes no port buffer, so the legalizer is
  # called directly: 'legalize' would renew the strips' fill cells, which old_insts still holds.
  detailed_placement
  foreach inst $old_insts {
    $inst setPlacementStatus $status($inst)
  }
  check_placement -verbose
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect

  # The tree builder gives each clock root net a non-default rule of double spacing. The first route
  # tapers those nets to the kit's spacing at their pins, but the taper is not kept in the database,
  # so this route judged the read-back pin access at double spacing: on the top rebuilt on release
  # 1.1's tile views it marked 36 such M1 and M2 errors that 60 iterations did not clear. The rule
  # therefore keeps the kit's spacing on M1 to M3, where these nets only reach their pins, and its
  # double spacing from M4 up, where they run.
  set tech [$db getTech]
  foreach rule [$block getNonDefaultRules] {
    foreach name {M1 M2 M3} {
      set layer [$tech findLayer $name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        $layer_rule setSpacing [$layer getSpacing]
      }
    }
  }
  set ruled_nets [lmap net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net getName
  }]
  puts "eco: [llength $ruled_nets] nets keep their non-default rule from M4 up: $ruled_nets"

  # The router can stop with DRT-1231 on a pin next to a new cell, on a net that was not touched.
  # That net then loses its wires and the route runs once more. The message names the pin only in
  # the stage's log, which the flow passes in.
  if {[catch {detailed_route -output_drc $build_dir/reports/8_eco_route_drc.rpt -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set channel [open $::env(STAGE_LOG)]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "eco: DRT-1231 without a pin in $::env(STAGE_LOG)"
    }
    # the database keeps the escaped name that the log prints
    set name [lindex $pins end]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no cell for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on the pin $name"
    }
    global_route -start_incremental
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: DRT-1231 at $name, wires of [$net getName] removed, route again"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/8_eco_route_drc.rpt -verbose 1
  }
  if {![design_is_routed]} {
    error "eco: unrouted nets"
  }
  # the router ends without an error when markers stay, as the retry on the rebuilt top showed
  set channel [open $build_dir/reports/8_eco_route_drc.rpt]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
  if {$markers} {
    error "eco: $markers router markers left (reports/8_eco_route_drc.rpt)"
  }
}

set channel [open $report.txt w]
puts $channel "hold target $eco_hold_target ps, delay cell $eco_delay_cell"
dict for {key cells} $repairs {
  puts $channel "delayed $key $cells"
}
foreach entry $unrepaired {
  puts $channel "unrepaired $entry"
}
close $channel

check_port_buffers
global_connect
write_db $build_dir/8_eco.odb
