# constant drivers that a scan port leaves behind once it is taken for a chain
proc remove_dead_drivers {net {after_tree 0}} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input "NULL"
    if {[$driver findITerm A] ne "NULL"} {
      set input [[$driver findITerm A] getNet]
    }
    set name [$driver getName]
    puts "scan: removed $name ([[$driver getMaster] getName]), which drove only [$net getName]"
    # A buffer is removed through the resizer, which keeps the timer in step. On the top placed on
    # the release 1.3 tile views, a repair buffer destroyed in the database alone was followed by a
    # crash of repair_design (signal 11 in findFlatDbNet).
    # After the tree the rewired chains leave stale parasitics, and the resizer stops on them
    # (EST-0104) unless they are estimated again first.
    if {[string match BUF* [[$driver getMaster] getName]]} {
      if {$after_tree} {
        estimate_parasitics -placement
      }
      remove_buffers [get_cells $name]
      if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "scan: $name was not removed"
      }
    } else {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    set net $input
  }
}

# a port's own buffer once the port strips are in use
proc held_port_buffer {bterm} {
  if {[[ord::get_db_block] findInst port_strip_fill_0] eq "NULL"} {
    return ""
  }
  return [port_buffer $bterm]
}

# Chains in slices of the placed flops along the edge that holds the scan pins. Each chain runs
# from its scan input away from the edge and back to its scan output, so that both ends lie at the edge.
# Stitching again after a later placement keeps the pins and takes the flops' new locations.
proc stitch_chains {flops indices edge {not_last {}}} {
  set block [ord::get_db_block]
  set placed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    switch $edge {
      top { lappend placed [list $flop $x [expr {-$y}]] }
      left { lappend placed [list $flop $y $x] }
      default { error "scan: no edge $edge" }
    }
  }
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]
  set chains [llength $indices]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lindex $indices $chain]
    set slice [lrange $placed [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $slice] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $slice $half end]]]

    # the chain ends on its last flop that no pattern in not_last names
    set end [expr {[llength $order] - 1}]
    for {set last $end} {$last > 0} {incr last -1} {
      set named 0
      foreach pattern $not_last {
        if {[string match $pattern [[lindex $order $last 0] getName]]} {
          set named 1
        }
      }
      if {!$named} {
        break
      }
    }
    if {$last < $end} {
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head_buffer [held_port_buffer [$block findBTerm "scan_in\[$index\]"]]
    if {$head_buffer ne ""} {
      set previous [[$head_buffer findITerm Y] getNet]
    }
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $previous
      }
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set tail_buffer [held_port_buffer $port]
    set tail [expr {$tail_buffer eq "" ? $port : [$tail_buffer findITerm A]}]
    set old [$tail getNet]
    if {$old ne $previous} {
      $tail disconnect
      remove_dead_drivers $old
      $tail connect $previous
    }
    lassign [[lindex $order 0 0] getLocation] head_x head_y
    lassign [[lindex $order end 0] getLocation] tail_x tail_y
    set dbu [$block getDbUnitsPerMicron]
    puts [format "scan chain %d: %d flops, head at (%.1f, %.1f) um, tail at (%.1f, %.1f) um" $index [llength $order] \
      [expr {double($head_x) / $dbu}] [expr {double($head_y) / $dbu}] [expr {double($tail_x) / $dbu}] [expr {double($tail_y) / $dbu}]]
  }
}
