source /opt/signoff/sdc.tcl

# core clock
set period [dict get {func 943 shift 4000 flow 943} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is 0 in functional mode and 1 in shift mode, where it selects the scan input of every flop and opens every clock gate
# the flow leaves it free, so that its tree is buffered and the shift paths get hold repair
if {$mode ne "flow"} {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 8 [all_outputs]

set outside [at_mean_arrival clk]

# band registers to tile
set_input_delay {*}$outside -max 200 [get_ports {rst step_* bload_* res_*}]
set_input_delay {*}$outside -min 20 [get_ports {rst step_* bload_* res_*}]

# hold to the clock gates
set_input_delay {*}$outside -max 220 [get_ports hold]
set_input_delay {*}$outside -min 20 [get_ports hold]

# events to the collector
set_output_delay {*}$outside -max 250 [get_ports {cev_* rev_* parity_error}]
set_output_delay {*}$outside -min 0 [get_ports {cev_* rev_* parity_error}]

# scan chains
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# In functional mode scan_en holds every flop on its functional input, so a scan_in transition reaches no
# register and nothing outside samples scan_out; the bench toggles scan_in in every functional run to show it.
# The ports keep their real budget in shift mode. The flow's own mode cuts only their setup, so shift hold is repaired.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
} elseif {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
