set input_db final.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# routed layers without fill; an offscreen session writes nothing unless the area is given
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1200 $build_dir/routed.png

# the northwest corner, where the two port strips meet
if {[info exists port_strip_rows]} {
  set top [lindex $area 3]
  save_image -area [list 0 [expr {$top - 24}] 32 $top] -width 1200 $build_dir/port_strips.png
}
