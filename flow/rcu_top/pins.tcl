# engine interfaces on the north edge, APB, resets, irq and scan on the west edge, clk at the southwest corner
set block [ord::get_db_block]
set north_ports {}
set west_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[regexp {^(a|b|step|res|mis)_} $name]} {
    lappend north_ports $name
  } else {
    lappend west_ports $name
  }
}
place_pin -pin_name clk -layer M6 -location {0 1.2} -pin_size {0.4 0.032} -force_to_die_boundary
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $west_ports -region left:*
place_pins -hor_layers M6 -ver_layers M7 -corner_avoidance 4 -min_distance 0.4
