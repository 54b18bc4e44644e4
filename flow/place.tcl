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
legalize
optimize_mirroring
check_placement -verbose
check_port_buffers

# repair buffers join the supplies
global_connect
write_db $build_dir/5_place.odb
