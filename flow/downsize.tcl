# Repair buffers and inverters sized down where setup has slack to spare.
#
# Placement's repair sizes its buffers for the slew and the wires of a placement that is still
# spreading, and setup repair sizes up on the worst paths of its time. At the top of run
# release-1.3-b, 3,500 such buffers and inverters held 290 um2 of the 3,151 um2 of cells; with each at
# the smallest size of its kind, the routed top would have had 73 um2 less (timing not judged).
#
# A cell is tried when the worst setup slack through its output at the slow corner is at least
# keep; it takes the smallest size of its kind, in its own flavour, that leaves that slack at keep
# or more and the slew at every pin of its output net within the given slew. OpenSTA gives no
# pin's own slew limit, so the slew given is the tightest limit of a level less the repair margin,
# and the caller's repair of slew and capacitance follows. The clock network, port buffers, hold
# buffers and cells on held nets keep their sizes. The caller has estimated the parasitics.
proc downsize_with_slack {keep slew} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ladders {
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }

  # candidates with the slack at their output, most slack first
  set candidates {}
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
    lappend candidates [list $name $slack $kind $flavour $step]
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]

  set resized 0
  set saved 0.0
  foreach candidate $candidates {
    lassign $candidate name before kind flavour step
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    set cell [get_cells $name]
    set output [get_pins $name/Y]
    if {[get_property $output slack_max] < $keep} {
      continue
    }
    set ladder [dict get $ladders $kind]
    set chosen ""
    for {set index 0} {$index < $step} {incr index} {
      set master [lindex $ladder $index]_ASAP7_75t_$flavour
      if {[$db findMaster $master] eq "NULL"} {
        continue
      }
      replace_cell $cell $master
      if {[get_property $output slack_max] < $keep} {
        continue
      }
      set fits 1
      foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
        if {[get_property $pin slew_max] > $slew} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set chosen $master
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $cell $original
      continue
    }
    set before_area [expr {[[$db findMaster $original] getWidth] * [[$db findMaster $original] getHeight]}]
    set after_area [expr {[[$db findMaster $chosen] getWidth] * [[$db findMaster $chosen] getHeight]}]
    set saved [expr {$saved + ($before_area - $after_area) / double([$block getDbUnitsPerMicron]) ** 2}]
    incr resized
  }
  puts [format "downsize: %d of %d buffers and inverters with %.0f ps of setup slack sized down, %.2f um2" \
    $resized [llength $candidates] $keep $saved]
  return $resized
}
