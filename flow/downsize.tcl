# Repair buffers and inverters sized down where setup has slack to spare.
#
# Placement's repair sizes its buffers for the slew and the wires of a placement that is still
# spreading, and setup repair sizes up on the worst paths of its time. At the top of run
# release-1.3-b, 3,500 such buffers and inverters held 290 um2 of the 3,151 um2 of cells; with each at
# the smallest size of its kind, the routed top would have had 73 um2 less (timing not judged).
#
# Each pass takes every buffer and inverter whose worst setup slack at its output is at least keep
# one size down within its kind and flavour, 50 cells at a time with the most slack first; after
# each batch it estimates the wires of the whole level again and puts back the old size of every
# cell of the batch whose output then has less than keep or drives a pin whose slew exceeds the
# given slew, estimating again until none does. No slack is read between a resize and the next full
# estimate, since the timer then reads the resized cell's nets too kindly (on one buffer 465 ps
# where the full estimate gave 384). A first version that read them there left the top's tree stage
# at -61.9 ps and 137 slew repairs for the global-route stage (run release-1.3-c). OpenSTA gives no
# pin's own slew limit, so the slew given is the tightest limit of the level less the repair margin.
# The clock network, port buffers, hold buffers and cells on held nets keep their sizes. The caller
# has estimated the parasitics on placement.

# the old size back wherever the slack or a slew no longer holds, estimating again until none;
# returns the entries kept and the count put back
proc restore_sizes {resized keep slew} {
  set restored 0
  for {set round 0} {1} {incr round} {
    if {$round == 20} {
      error "downsize: slack or slew still short after 20 rounds of putting sizes back"
    }
    set back {}
    set kept {}
    foreach entry $resized {
      lassign $entry name master smaller slack
      set output [get_pins $name/Y]
      set bad [expr {[get_property $output slack_max] < $keep}]
      if {!$bad} {
        foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
          if {[get_property $pin slew_max] > $slew} {
            set bad 1
            break
          }
        }
      }
      if {$bad} {
        lappend back $entry
      } else {
        lappend kept $entry
      }
    }
    if {![llength $back]} {
      break
    }
    foreach entry $back {
      lassign $entry name master smaller slack
      replace_cell [get_cells $name] $master
    }
    estimate_parasitics -placement
    incr restored [llength $back]
    set resized $kept
  }
  return [list $resized $restored]
}

proc downsize_with_slack {keep slew {passes 4} {chunk 50}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ladders {
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set total_resized 0
  set total_saved 0.0
  for {set pass 0} {$pass < $passes} {incr pass} {
    # one step down for every candidate with the slack to spare
    set resized {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)(x[0-9a-z]+)_ASAP7_75t_(SL|L|R)$} $master -> kind size flavour]} {
        continue
      }
      if {[regexp {^(clk|clock_|hold|eco_hold)} $name] || [$inst isDoNotTouch]} {
        continue
      }
      set ladder [dict get $ladders $kind]
      set step [lsearch -exact $ladder $kind$size]
      if {$step <= 0} {
        continue
      }
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set held 0
      foreach net [list [$input getNet] [$output getNet]] {
        if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
          set held 1
        }
      }
      if {$held} {
        continue
      }
      set slack [get_property [get_pins $name/Y] slack_max]
      if {$slack eq "INF" || $slack < $keep} {
        continue
      }
      set smaller ""
      for {set index [expr {$step - 1}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $ladder $index]_ASAP7_75t_$flavour
        if {[$db findMaster $candidate] ne "NULL"} {
          set smaller $candidate
          break
        }
      }
      if {$smaller eq ""} {
        continue
      }
      lappend resized [list $name $master $smaller $slack]
    }
    if {![llength $resized]} {
      break
    }
    set candidates [lsort -real -decreasing -index 3 $resized]
    set resized {}
    set restored 0
    for {set first 0} {$first < [llength $candidates]} {incr first $chunk} {
      set batch [lrange $candidates $first [expr {$first + $chunk - 1}]]
      foreach entry $batch {
        lassign $entry name master smaller slack
        replace_cell [get_cells $name] $smaller
      }
      estimate_parasitics -placement
      lassign [restore_sizes $batch $keep $slew] kept back
      lappend resized {*}$kept
      incr restored $back
    }
    set saved 0.0
    foreach entry $resized {
      lassign $entry name master smaller slack
      set saved [expr {$saved + ([[$db findMaster $master] getWidth] * [[$db findMaster $master] getHeight]
        - [[$db findMaster $smaller] getWidth] * [[$db findMaster $smaller] getHeight]) / $dbu2}]
    }
    puts [format "downsize pass %d: %d cells one size down, %d put back, %.2f um2" $pass \
      [expr {[llength $resized] + $restored}] $restored $saved]
    incr total_resized [llength $resized]
    set total_saved [expr {$total_saved + $saved}]
    if {![llength $resized]} {
      break
    }
  }
  puts [format "downsize: %d size steps kept with %.0f ps of setup slack, %.2f um2" $total_resized $keep $total_saved]
  return $total_resized
}
