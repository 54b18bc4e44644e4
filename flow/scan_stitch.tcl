# chains in slices of the placed flops, each running south from its scan input and back north to its scan output
proc stitch_chains {flops indices {not_last {}}} {
  set block [ord::get_db_block]
  set placed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend placed [list $flop $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]
  set chains [llength $indices]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lindex $indices $chain]
    set slice [lrange $placed [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $slice] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 2 [lrange $slice 0 [expr {$half - 1}]]] \
      [lsort -integer -index 2 [lrange $slice $half end]]]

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

    # the scan output leaves its tie cell for the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
    $port connect $previous
    puts "scan chain $index: [llength $order] flops"
  }
}
