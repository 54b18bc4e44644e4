set input_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "5_place.odb"}]
source $::env(PROJECT_ROOT)/flow/load.tcl
set design $::env(DESIGN)
set routed [expr {$input_db in {8_route.odb final.odb}}]

# one corner a session, since a view written with several loaded takes the slow clock to output
set corner [lindex $corners 0]
# the tile's view serves both modes, the top has one a mode
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "both"}]
set suffix [expr {$view_mode eq "both" ? "" : "_$view_mode"}]
set view_library ${design}_$corner$suffix
file mkdir $build_dir/views

set ::clock_tree_built [expr {$input_db ne "5_place.odb"}]
if {$routed} {
  # extract_parasitics only fills the database, so the timer sees the wires once the SPEF is read back
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/views/$view_library.spef
  proc view_parasitics {} {
    read_spef $::build_dir/views/$::view_library.spef
  }
  set parasitics "wires extracted from the routed database with the kit's RC rules"
} else {
  # clock wires as the tile's tree was estimated
  if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
  }
  proc view_parasitics {} {
    estimate_parasitics -placement
  }
  set parasitics "wires estimated from placement ($input_db), for early use only"
}
view_parasitics

if {$corner eq "slow" && $view_mode ne "shift"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}

# timing view
set process [dict get {slow SS typical TT fast FF} $corner]
set view_file $build_dir/views/$view_library.lib
set covered [dict get {both "func and shift modes (scan_en free, every conditional check enabled)"
  func "func mode (scan_en 0, scan ports untimed)"
  shift "shift mode (scan_en free, as OpenSTA passes no edge through a clock gate held enabled with the kit's Liberty, so every conditional check of both modes is enabled)"} $view_mode]
set view_header [join [list \
  "$design at $process ([dict get {slow "0.63 V, 100 C" typical "0.70 V, 25 C" fast "0.77 V, 0 C"} $corner]), $covered." \
  "Written by flow/view_liberty.tcl from $input_db with $parasitics, one corner in the session." \
  "Setup and hold checks are tables over the data edge at the pin and the clock edge at the clock pin, with the block's 5% early and late derates (10% on the SRAMs) inside them, and without uncertainty or reconvergence credit, which the reader adds." \
  "Clock-to-output arcs are tables over the clock edge and the load, without derates, which the reader applies once. Each output has a late arc (latest path) and an early arc (earliest path), told apart by complementary when conditions on the pin's own state so that a reader enables both." \
  "Asynchronous reset inputs carry a setup value from their data delay alone, with the clock latency ignored as the block's constraints bound them, and no hold check. Ports that no mode times (scan_en) and ports cut in the mode carry no timing. Not modelled: paths inside the block, power, noise."] " "]
source $project_root/flow/view_liberty.tcl

# own insertion for the top's tree, as late arrivals from the port to the register clock pins
# at an ideal clock edge with the derates in place
if {$::clock_tree_built && $view_mode ne "shift"} {
  foreach clock $clock_ports {
    set_input_transition 0 [get_ports $clock]
  }
  set earliest 1e9
  set latest -1e9
  set pins [all_registers -clock_pins]
  if {[llength $pins] == 0} {
    error "no register clock pin in $design"
  }
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  set channel [open $build_dir/views/${design}_$corner.insertion w]
  puts $channel [format "set ${design}_insertion(%s) {%.1f %.1f}" $corner $earliest $latest]
  close $channel
}
