source $::env(PROJECT_ROOT)/flow/load.tcl
read_sdc $project_root/constraints/rcu_top.flow.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [$db findMaster rcu_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# outline
set die_width [expr {4 * $tile_width + 3 * $tile_channel + 2 * $die_margin}]
set die_height [expr {2 * $tile_height + $band_height + 2 * $die_margin}]
puts [format "outline: die %.2f x %.2f um, aspect %.3f, band %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $band_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# site grid from the core origin
set site_width 0.054
set row_height 0.27
proc on_grid {value step} {
  global core_margin
  return [expr {$core_margin + round(($value - $core_margin) / $step) * $step}]
}

# tiles: north row mirrored so that every pin edge faces the band, tile t over columns 4t..4t+3 west to east
set south_top [expr {$die_margin + $tile_height}]
set north_bottom [expr {$die_height - $die_margin - $tile_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rcu_tile" || ![regexp {u_tile([0-7])$} [$inst getName] -> index]} {
    continue
  }
  set x [expr {$die_margin + ($index % 4) * ($tile_width + $tile_channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_bottom] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $die_margin] -orientation R0
  }
}

# sram pairs A1 A0 | B0 B1, back to back, lo in R0 with its pins west and hi in MY with its pins east
set sram_master [$db findMaster fakeram_256x64]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set pair_width [expr {2 * $sram_width}]
set centre [expr {$die_width / 2.0}]
set sram_y [on_grid [expr {$south_top + ($band_height - $sram_height) / 2.0}] $row_height]
set pair_x [dict create \
  a1 [expr {$centre - $sram_centre_gap / 2.0 - 2 * $pair_width - $sram_pair_gap}] \
  a0 [expr {$centre - $sram_centre_gap / 2.0 - $pair_width}] \
  b0 [expr {$centre + $sram_centre_gap / 2.0}] \
  b1 [expr {$centre + $sram_centre_gap / 2.0 + $pair_width + $sram_pair_gap}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64" || ![regexp {u_sram_([ab][01])_(lo|hi)} [$inst getName] -> pair half]} {
    continue
  }
  set x [on_grid [dict get $pair_x $pair] $site_width]
  if {$half eq "lo"} {
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list [on_grid [expr {$x + $sram_width + $site_width / 2}] $site_width] $sram_y] -orientation MY
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-36s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# keep-outs: rows cut around the macros, and rows only in the band and the port strips, so no top
# cell lands in a channel or a margin
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set band_bottom [expr {$south_top + $tile_halo}]
set band_top [expr {$north_bottom - $tile_halo}]
set core [$block getCoreArea]
set north_strip_bottom [expr {[$core yMax] - round($port_strip_rows * $row_height * $dbu)}]
set west_strip_right [expr {[$core xMin] + round($port_strip_width * $dbu)}]
if {$north_strip_bottom < ($north_bottom + $tile_height + $tile_halo) * $dbu
    || $west_strip_right > ($die_margin - $tile_halo) * $dbu} {
  error "port strips reach into a tile's halo"
}
set removed 0
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom * $dbu && [$box yMax] <= $band_top * $dbu} {
    continue
  }
  if {[$box yMin] >= $north_strip_bottom} {
    incr strip_rows
    continue
  }
  # west strip, beside the tiles and in the margins
  if {[$box xMin] >= $west_strip_right} {
    odb::dbRow_destroy $row
    incr removed
    continue
  }
  set site [$row getSite]
  set sites [expr {($west_strip_right - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_create $block [$row getName]_port_strip $site [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL \
    $sites [$site getWidth]
  odb::dbRow_destroy $row
  incr removed
  incr strip_rows
}
puts "rows: $removed outside the band removed or cut to the west port strip, $strip_rows in the port strips,\
  [llength [$block getRows]] in all"

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

puts [format "port strips: north %.2f um deep, west %.2f um wide" \
  [expr {double([$core yMax] - $north_strip_bottom) / $dbu}] [expr {double($west_strip_right - [$core xMin]) / $dbu}]]

# pins
source $project_root/flow/rcu_top/pins.tcl

write_db $build_dir/2_floorplan.odb
