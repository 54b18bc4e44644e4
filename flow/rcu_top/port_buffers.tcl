buffer_ports -buffer_cell $port_buffer

# Each port's net between the pin and its buffer is held, because hold repair otherwise puts its
# delay cells on the port's side of the buffer, where they would become the port's first cell.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[port_buffer $bterm] ne ""} {
    [$bterm getNet] setDoNotTouch 1
    incr held
  }
}
puts "port nets held: $held"
place_port_buffers
