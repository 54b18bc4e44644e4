set input_db 3_pdn.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# M9 strap centres of each supply
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps($name) [lsort -real -unique $straps($name)]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# a bump pair over every SRAM pair, on the straps nearest its centre
set points(VDD) {}
set points(VSS) {}
foreach pair {a1 a0 b0 b1} {
  set lo [[$block findInst u_replay.u_sram_${pair}_lo.u_macro] getBBox]
  set hi [[$block findInst u_replay.u_sram_${pair}_hi.u_macro] getBBox]
  set x [expr {([$lo xMin] + [$lo xMax] + [$hi xMin] + [$hi xMax]) / 4.0 / $dbu}]
  set y [expr {([$lo yMin] + [$lo yMax]) / 2.0 / $dbu}]
  lappend points(VDD) [list [nearest $straps(VDD) $x] $y]
  lappend points(VSS) [list [nearest $straps(VSS) $x] $y]
}

# regular array, each rail every 72 um (three M9 pitches) across and 60 um up, the two rails 36 um apart
set die [$block getDieArea]
for {set y 32.0} {$y < [$die yMax] / $dbu - 20} {set y [expr {$y + 60}]} {
  for {set x 20.0} {$x < [$die xMax] / $dbu - 20} {set x [expr {$x + 72}]} {
    lappend points(VDD) [list [nearest $straps(VDD) $x] $y]
    lappend points(VSS) [list [nearest $straps(VSS) [expr {$x + 36}]] $y]
  }
}

file mkdir $build_dir/reports
set channel [open $build_dir/reports/bumps.toml w]
foreach name {VDD VSS} {
  set entries {}
  foreach point $points($name) {
    lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $channel "sources.$name = \[\n  [join $entries ",\n  "]\n\]"
}
close $channel
puts "bumps: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points"
