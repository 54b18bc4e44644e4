# Chains are stitched again once the clock tree stands, in clock order. A shift hop between two
# clock gates' branches shares little of its clock path, so the timer keeps most of the derated
# skew on it, and the snake by location crossed branches at four hops in five, each of which
# then took a hold buffer. The flops of the given chains are grouped by branch, the branches are
# taken along the edge and cut into chains of equal length again, each branch's leaves follow by
# falling clock arrival and each leaf's flops by nearest neighbour.
proc scan_next_flop {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock gate or named clock buffer that heads a leaf's branch, or the top of a tree on a port
proc clock_branch {leaf} {
  set inst $leaf
  for {set level 0} {$level < 32} {incr level} {
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} {
      return [$inst getName]
    }
    set above [net_driver [[$inst findITerm A] getNet]]
    if {$above eq ""} {
      return [$inst getName]
    }
    set inst $above
  }
  error "scan: no branch above [$leaf getName]"
}

# items as lists that begin with a name, x and y, in nearest-neighbour order from x, y
proc nearest_tour {items x y} {
  set tour {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend tour $item
    set x [lindex $item 1]
    set y [lindex $item 2]
    set items [lreplace $items $best $best]
  }
  return $tour
}

proc restitch_by_clock {indices edge {not_last {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach pin [all_registers -clock_pins] {
    set arrival([[sta::sta_to_db_pin $pin] getInst]) [get_property $pin arrival_max_rise]
  }

  # flops of the chains as stitched, with the net that feeds each chain and the pin that ends it
  set flops {}
  foreach index $indices {
    set first [scan_next_flop [[$block findBTerm "scan_in\[$index\]"] getNet]]
    if {$first eq ""} {
      error "scan: chain $index has no flop"
    }
    lappend heads [[$first findITerm SI] getNet]
    set flop $first
    while {$flop ne ""} {
      lappend flops $flop
      set last $flop
      set flop [scan_next_flop [[$flop findITerm QN] getNet]]
    }
    set tail [$block findBTerm "scan_out\[$index\]"]
    set net [$tail getNet]
    while {[set driver [net_driver $net]] ne $last} {
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan: chain $index does not reach scan_out\[$index\] through buffers"
      }
      set tail [$driver findITerm A]
      set net [$tail getNet]
    }
    lappend tails $tail
  }

  # leaves by branch, branches along the edge
  set branches {}
  foreach flop $flops {
    set leaf [net_driver [[$flop findITerm CLK] getNet]]
    set branch [clock_branch $leaf]
    set leaf_name [$leaf getName]
    lassign [$flop getLocation] x y
    dict lappend leaf_flops $leaf_name [list $flop $x $y]
    dict lappend leaf_arrivals $leaf_name $arrival($flop)
    if {![dict exists $branches $branch]} {
      dict set branches $branch [list 0.0 {}]
    }
    lassign [dict get $branches $branch] place members
    if {$leaf_name ni $members} {
      lappend members $leaf_name
    }
    dict set branches $branch [list [expr {$place + ($edge eq "top" ? $x : $y)}] $members]
  }
  set order {}
  dict for {branch entry} $branches {
    lassign $entry place members
    set count 0
    foreach leaf_name $members {
      incr count [llength [dict get $leaf_flops $leaf_name]]
    }
    lappend order [list $branch [expr {$place / $count}] $members]
  }
  set order [lsort -real -index 1 $order]

  # One sequence through every branch. A branch's leaves go in bins of 5 ps of falling arrival,
  # so that a hop into a later leaf gains at most that much skew, and each bin is toured by
  # location, since the top's register taps each hold a hundred leaves across the band.
  set sequence {}
  lassign [[lindex $flops 0] getLocation] at_x at_y
  foreach entry $order {
    set ranked {}
    foreach leaf_name [lindex $entry 2] {
      set members [dict get $leaf_flops $leaf_name]
      set arrivals [dict get $leaf_arrivals $leaf_name]
      lappend ranked [list $leaf_name \
        [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}] \
        [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
    set ranked [lsort -real -decreasing -index 3 $ranked]
    while {[llength $ranked]} {
      set latest [lindex $ranked 0 3]
      set bin {}
      while {[llength $ranked] && [lindex $ranked 0 3] > $latest - 5.0} {
        lappend bin [lindex $ranked 0]
        set ranked [lrange $ranked 1 end]
      }
      foreach leaf [nearest_tour $bin $at_x $at_y] {
        foreach member [nearest_tour [dict get $leaf_flops [lindex $leaf 0]] $at_x $at_y] {
          lassign $member flop at_x at_y
          lappend sequence $flop
        }
      }
    }
  }

  # equal cuts, each chain ending on a flop that no pattern in not_last names
  set count [llength $sequence]
  set chains [llength $indices]
  set crossings 0
  set old_nets {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lindex $indices $chain]
    set slice [lrange $sequence [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    for {set last [expr {[llength $slice] - 1}]} {$last > 0} {incr last -1} {
      set named 0
      foreach pattern $not_last {
        if {[string match $pattern [[lindex $slice $last] getName]]} {
          set named 1
        }
      }
      if {!$named} {
        break
      }
    }
    set slice [concat [lreplace $slice $last $last] [list [lindex $slice $last]]]

    set previous [lindex $heads $chain]
    set previous_branch ""
    foreach flop $slice {
      set input [$flop findITerm SI]
      if {[$input getNet] ne $previous} {
        lappend old_nets [$input getNet]
        $input disconnect
        $input connect $previous
      }
      set branch [clock_branch [net_driver [[$flop findITerm CLK] getNet]]]
      if {$previous_branch ne "" && $branch ne $previous_branch} {
        incr crossings
      }
      set previous_branch $branch
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }
    set tail [lindex $tails $chain]
    if {[$tail getNet] ne $previous} {
      lappend old_nets [$tail getNet]
      $tail disconnect
      $tail connect $previous
    }
    lassign [[lindex $slice 0] getLocation] head_x head_y
    lassign [[lindex $slice end] getLocation] tail_x tail_y
    puts [format "scan chain %d: %d flops in clock order, head at (%.1f, %.1f) um, tail at (%.1f, %.1f) um" $index \
      [llength $slice] [expr {double($head_x) / $dbu}] [expr {double($head_y) / $dbu}] \
      [expr {double($tail_x) / $dbu}] [expr {double($tail_y) / $dbu}]]
  }

  # buffers that fed only a scan input before
  foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dead_drivers $net 1
    }
  }
  puts "scan: [llength $sequence] flops on [llength $indices] chains, [dict size $branches] branches,\
    $crossings hops between branches"
}
