# every pin on the north edge, which faces the band
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set_io_pin_constraint -pin_names [get_ports clk] -region [format "top:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} {
    continue
  }
  lappend signal_ports [$bterm getName]
}
set_io_pin_constraint -pin_names $signal_ports -region top:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.192
