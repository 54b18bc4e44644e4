set input_db 4_scan.odb
source $::env(PROJECT_ROOT)/flow/load.tcl
source $project_root/flow/scan_stitch.tcl
set design $::env(DESIGN)
read_sdc $project_root/constraints/$design.flow.sdc
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# repair stays in LVT and RVT, so the SLVT share is only what is added here by choice
set_dont_use *_ASAP7_75t_SL

# global placement, with chains stitched so that the pins follow their ends
global_placement -skip_io -density $place_density
source $project_root/flow/$design/chains.tcl
source $project_root/flow/$design/pins.tcl

# a level with port strips has its port buffers placed at the pins before the final placement
set port_strips [file exists $project_root/flow/$design/port_buffers.tcl]
if {$port_strips} {
  source $project_root/flow/$design/port_buffers.tcl
}
global_placement -timing_driven -density $place_density

# registers that belong beside a pin of a hardened block
if {[file exists $project_root/flow/$design/registers.tcl]} {
  source $project_root/flow/$design/registers.tcl
}

# chains again on the flops' final places, so that each end sits at its pin
source $project_root/flow/$design/chains.tcl

# port buffers
if {!$port_strips} {
  buffer_ports -buffer_cell $port_buffer
}

# electrical repair
estimate_parasitics -placement
repair_design
legalize

# setup repair
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# An input port whose own buffer repair took away, and whose net now reaches other cells, gets a new
# buffer ahead of them, and every port net with its buffer is held again. On the top rebuilt on the
# release 1.3 tile views, res_valid came out of repair with a wire buffer and a logic buffer on its
# net and no hold on the net.
if {$port_strips} {
  set rebuffered 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $port_clocks
        || [llength [$net getITerms]] == 0 || [port_buffer $bterm] ne ""} {
      continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
      error "output [$bterm getName] lost its own buffer in repair"
    }
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_rebuffer \
      -net_name port_rebuffer_net
    incr rebuffered
  }
  puts "port buffers: $rebuffered inputs buffered again, [hold_port_nets] port nets held"
}
legalize
optimize_mirroring
check_placement -verbose
check_port_buffers

# repair buffers join the supplies
global_connect
write_db $build_dir/5_place.odb
