source /opt/signoff/sdc.tcl

# core clock
set core_period [dict get {func 943 shift 4000 flow 943} $mode]
create_clock -name clk -period $core_period [get_ports clk]

# apb clock
set apb_period [dict get {func 10000 shift 4000 flow 10000} $mode]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so it is derated 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan_en is 0 in functional mode and 1 in shift mode, where it selects the scan input of every flop and opens every clock gate
# the flow leaves it free, so that its tree is buffered and the shift paths get hold repair
if {$mode ne "flow"} {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk apb_pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# engine offset
# The engine's port registers sit at the target of each corner, so every engine-facing budget is
# counted from the target wherever that is tighter than from the reference register. The timer takes
# the reference's late arrival for input setup and output setup and its early arrival for input and
# output hold, so each side is moved by its own difference. Where several corners share a session
# (the flow's), the setup sides take the slow corner's difference and the hold sides the fast
# corner's, since an offset read at one corner is applied to every corner of the session: the slow
# corner's hold offset applied at FF asks for hold delay that sign-off at FF does not. Hold at SS is
# then timed in the flow with the fast corner's offset, and sign-off, one corner a session, judges
# it with its own. Before the tree the reference is the ideal edge and nothing moves.
# The offset is worked out in a scope of its own, so that the scripts that read this file keep their
# own corner variables.
set engine_shift [apply {{outside engine_file} {
  source $engine_file
  set shift {input_max 0 input_min 0 output_max 0 output_min 0}
  set roles {}
  set offsets {}
  set index [lsearch -exact $outside -reference_pin]
  if {$index < 0} {
    return $shift
  }
  set reference [lindex $outside [expr {$index + 1}]]
  set vertex [lindex [$reference vertices] 0]
  set late [::clock_arrival::edges $vertex rise max]
  set early [::clock_arrival::edges $vertex rise min]
  set corners [lsort -unique [lmap key [dict keys $late] {lindex $key 1}]]
  if {![llength $corners]} {
    error "engine offset: no clk arrival at [sta::get_full_name $reference]"
  }
  foreach corner $corners {
    # a session with one unnamed corner takes its role from the run that loaded it
    set role $corner
    if {$role ni {slow typical fast}} {
      if {[llength $corners] != 1} {
        error "engine offset: corner $corner of $corners has no role"
      } elseif {[info exists ::env(SIGNOFF_ROLE)]} {
        set role $::env(SIGNOFF_ROLE)
      } elseif {[info exists ::env(FLAT_CORNER)]} {
        set role $::env(FLAT_CORNER)
      } elseif {[info exists ::env(HANDOFF_PROCESS)]} {
        set role [dict get {SS slow TT typical FF fast} $::env(HANDOFF_PROCESS)]
      } else {
        error "engine offset: no role for corner $corner"
      }
    }
    lappend roles $role
    set target [dict get $engine_port_insertion $role target]
    set late_ps [sta::time_sta_ui [dict get $late [list clk $corner rise]]]
    set early_ps [sta::time_sta_ui [dict get $early [list clk $corner rise]]]
    dict set offsets $role [dict create input_max [expr {max(0, $target - $late_ps)}] \
      input_min [expr {min(0, $target - $early_ps)}] output_max [expr {max(0, $late_ps - $target)}] \
      output_min [expr {min(0, $early_ps - $target)}]]
    puts [format "engine offset: %s (%s) reference %s early %.1f late %.1f target %d ps" $corner $role \
      [sta::get_full_name $reference] $early_ps $late_ps $target]
  }
  # setup sides from the slow corner and hold sides from the fast corner where the session has them,
  # else the tightest of the session's corners
  foreach {side role} {input_max slow output_max slow input_min fast output_min fast} {
    set from [expr {$role in $roles ? [list $role] : $roles}]
    set pick [expr {[string match *_max $side] ? "max" : "min"}]
    dict set shift $side [tcl::mathfunc::$pick {*}[lmap r $from {dict get $offsets $r $side}]]
  }
  return $shift
}} $core_outside [file join [file dirname [info script]] rcu_top.engine.tcl]]
puts [format "engine offset: inputs +%.1f/%.1f ps, outputs +%.1f/%.1f ps (max/min)" {*}[dict values $engine_shift]]

# operand taps and result port
set_input_delay {*}$core_outside -max [expr {380 + [dict get $engine_shift input_max]}] [get_ports {a_* b_* res_*}]
set_input_delay {*}$core_outside -min [dict get $engine_shift input_min] [get_ports {a_* b_* res_*}]

# step stream and hold
set_input_delay {*}$core_outside -max [expr {420 + [dict get $engine_shift input_max]}] [get_ports step_*]
set_input_delay {*}$core_outside -min [dict get $engine_shift input_min] [get_ports step_*]

# mismatch port
set_output_delay {*}$core_outside -max [expr {470 + [dict get $engine_shift output_max]}] [get_ports mis_*]
set_output_delay {*}$core_outside -min [dict get $engine_shift output_min] [get_ports mis_*]

# apb port and interrupt
set apb_budget [expr {0.5 * $apb_period}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains, the last one in the apb domain
set apb_chain 53
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set apb_scan_budget [expr {0.4 * $apb_period}]
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_outside -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$apb_chain\]"]

# In functional mode scan_en holds every flop on its functional input, so a scan_in transition reaches no
# register and nothing outside samples scan_out; the bench toggles scan_in in every functional run to show it.
# The ports keep their real budgets in shift mode. The flow's own mode cuts only their setup, so shift hold is repaired.
# The top's own chains are open until the flow stitches them, and until then the cut is left out,
# because in the early check the tiles are cells without arcs and it would match no path. Where the
# tiles' views are read before the stitch, scan_in[47:0] are timed to the tiles' chain heads at the
# scan budget, which adds checks and removes none.
set stitched [get_pins -quiet -of_objects [get_nets -quiet "scan_in\[$apb_chain\]"]]
if {$mode eq "func"} {
  if {[llength $stitched]} {
    set_false_path -from [get_ports scan_in*]
  }
  set_false_path -to [get_ports scan_out*]
} elseif {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# resets
# rst_n is asynchronous and reaches only the first stage of its synchronizer, so it is bounded to one core period and has no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is asynchronous and reaches only the first stage of its synchronizer, so it is bounded to one apb period and has no hold check
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# clock domain crossing
# the apb handshake keeps its data stable from the request to the synchronized acknowledge, so paths from the core are bounded to one core period, well inside the two-flop synchronizer, and need no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# paths from the apb side follow the same handshake in the other direction and are bounded alike
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
