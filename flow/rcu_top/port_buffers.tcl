buffer_ports -buffer_cell $port_buffer

# Each port's net between the pin and its buffer is held, because hold repair otherwise puts its
# delay cells on the port's side of the buffer, where they would become the port's first cell.
puts "port nets held: [hold_port_nets]"
place_port_buffers
