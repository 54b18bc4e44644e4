set root $::env(PROJECT_ROOT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_RUN_DIR)
set problems {}
file mkdir $out

source [file join $root scripts flat_endpoints.tcl]
source [file join $root scripts flat_read.tcl]

# cell libraries and netlists, as the flat session reads them
set process [dict get {slow SS typical TT fast FF} $corner]
read_cell_libraries $process [file join $out engine_liberty]
read_flat_netlists
read_flat_parasitics $process

# chip's context, with the settings of the flat session
# The block's own constraints place the port budgets at the register nearest its mean clock arrival,
# and the sign-off helper refuses to move an input delay off that register later in a session. The
# context is therefore read in this session of its own.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set ::clock_tree_built 1
set apb_insertion [read_engine_context [file join $root constraints rcu_top.context.sdc] $corner]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# the target that the context read against the one that the port register check reads
source $::env(ENGINE_CLOCK)
set expected [dict get $engine_port_insertion $corner target]
if {$engine_insertion != $expected} {
  problem "the context counts from $engine_insertion ps and $::env(ENGINE_CLOCK) gives $expected ps"
}
puts [format "NOTE %s %s: engine ports counted from the engine target %s ps, APB ports from the mean apb_pclk arrival %.1f ps" \
  $mode $corner $engine_insertion $apb_insertion]

judge_engine_ports $out
engine_sides target

set channel [open $out/engine_problems.txt w]
foreach text $problems { puts $channel $text }
close $channel
puts "DONE $mode $corner [llength $problems] problems"
