source $::env(PROJECT_ROOT)/flow/load.tcl
read_sdc $project_root/constraints/rcu_tile.flow.sdc

# cell area after the scan swap
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_.*)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFH${drive}_$flavor]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# outline
set row_height 0.27
set core_height [expr {ceil(100.0 * $cell_area / $utilization / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cell area %.1f um2 after scan swap, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins
source $project_root/flow/rcu_tile/pins.tcl

write_db $build_dir/2_floorplan.odb
