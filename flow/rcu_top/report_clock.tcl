set input_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "6_cts.odb"}]
source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
read_sdc $project_root/constraints/rcu_top.func.sdc
estimate_parasitics -placement
set report $build_dir/reports/6_cts.latency.txt

# latency to the tile and sram clock pins, and flat insertion with the tiles' own tree
set channel [open $report w]
set earliest 1e9
set latest -1e9
foreach pin [concat [get_pins u_tile*/clk] [get_pins u_replay.*.u_macro/clk]] {
  set latency [get_property $pin arrival_max_rise]
  if {[string match u_tile* [get_full_name $pin]]} {
    set flat_min [expr {$latency + [lindex $tile_insertion 0]}]
    set flat_max [expr {$latency + [lindex $tile_insertion 1]}]
    set earliest [expr {min($earliest, $flat_min)}]
    set latest [expr {max($latest, $flat_max)}]
    puts $channel [format "%-40s %7.1f ps, tile flops %7.1f to %7.1f ps" [get_full_name $pin] $latency $flat_min $flat_max]
  } else {
    puts $channel [format "%-40s %7.1f ps" [get_full_name $pin] $latency]
  }
}
puts $channel [format "tile flops flat: %.1f to %.1f ps" $earliest $latest]
close $channel
report_clock_latency -include_internal_latency >> $report
report_clock_skew >> $report
