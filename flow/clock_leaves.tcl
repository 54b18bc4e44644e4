# Leaf buffers of a built clock tree, sized down to the load that they drive.
#
# The tree builder gives every level the largest buffer of its list, so a leaf that drives a cluster
# of ten to twenty registers is a BUFx12f. Its internal power does not depend on that load: on the
# routed tile of run release-1.3-a the leaves' buffers drew 0.80 mW of the tile's 3.77 mW at TT on
# the workload, and at the top, whose registers are ungated, 3.1 mW of its own 10.6 mW. With every
# leaf a BUFx6f, the same routed layouts drew 3.63 and 9.76 mW, the worst register clock slew rose
# from 28 to 35 ps (tile) and from 33 to 41 ps (top) at TT against the limit of 60 ps, and the
# tile's registers' late arrival at SS moved by at most 3 ps (runs/area-power-1.3.rst).
#
# A leaf is a buffer whose every load is a register clock pin or one of the builder's dummy loads.
# Each leaf takes the first master of the ladder that keeps the slew at each of its loads within
# the target, at the slowest corner on placement estimates; a leaf that no master of the ladder
# brings within the target keeps its own master. The caller has built the tree, set the clocks
# propagated and estimated the parasitics; the arrivals move, so it balances after this.
proc size_clock_leaves {ladder target} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [lsearch -exact $ladder $master] < 0} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_register_clock]} {
        lappend loads $pin
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf && [llength $loads] > 0} {
      lappend leaves [list $inst $loads]
    }
  }
  set counts {}
  set kept 0
  foreach entry $leaves {
    lassign $entry inst loads
    set cell [get_cells [$inst getName]]
    set original [[$inst getMaster] getName]
    set chosen ""
    foreach master $ladder {
      replace_cell $cell $master
      set worst 0.0
      foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $target} {
        set chosen $master
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $cell $original
      set chosen $original
      incr kept
    }
    dict incr counts $chosen
  }
  puts "clock leaves: [llength $leaves] sized to a slew of $target ps at most: $counts ($kept kept their own master)"
  return [llength $leaves]
}
