source [file join [file dirname [info script]] rcu_top.engine.tcl]
set engine_insertion [dict get $engine_port_insertion $::context_corner target]
set apb_insertion $::context_apb_insertion

# core clock
set core_period [dict get {func 943 shift 4000} $mode]
create_clock -name clk -period $core_period [get_ports clk]

# apb clock
set apb_period [dict get {func 10000 shift 4000} $mode]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it is derated 10% each way. Only the flat netlist holds it,
# and the derate is set only where the cell is found, to avoid passing an empty list.
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# scan_en is 0 in functional mode and 1 in shift mode, where it selects the scan input of every flop and opens every clock gate
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk apb_pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The engine's port registers are clocked at the insertion target after the clock reaches the pin,
# so the engine's side of each budget starts from that target. An input is launched there, and an
# output delay counts back from the capturing edge, so there the target comes off.

# operand taps and result port
set_input_delay -clock clk -max [expr {$engine_insertion + 380}] [get_ports {a_* b_* res_*}]
set_input_delay -clock clk -min $engine_insertion [get_ports {a_* b_* res_*}]

# step stream and hold
set_input_delay -clock clk -max [expr {$engine_insertion + 420}] [get_ports step_*]
set_input_delay -clock clk -min $engine_insertion [get_ports step_*]

# mismatch port
set_output_delay -clock clk -max [expr {470 - $engine_insertion}] [get_ports mis_*]
set_output_delay -clock clk -min [expr {-$engine_insertion}] [get_ports mis_*]

# apb port and interrupt
# No insertion target is agreed for apb_pclk, so the chip's APB registers are taken at the mean
# apb_pclk arrival at the block's own, as the block's constraints take them. The top's view hides
# those registers, so the figure is measured once in the routed top and read by both sessions.
set apb_budget [expr {0.5 * $apb_period}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay -clock apb_pclk -max [expr {$apb_insertion + $apb_budget}] $apb_inputs
set_input_delay -clock apb_pclk -min $apb_insertion $apb_inputs
set_output_delay -clock apb_pclk -max [expr {$apb_budget - $apb_insertion}] $apb_outputs
set_output_delay -clock apb_pclk -min [expr {-$apb_insertion}] $apb_outputs

# scan chains, the last one in the apb domain
# The clk chains count from the engine target like the other clk ports, and the apb chain from the mean apb_pclk arrival like the APB port.
set apb_chain 53
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay -clock clk -max [expr {$engine_insertion + $core_scan_budget}] $core_scan_inputs
set_input_delay -clock clk -min $engine_insertion $core_scan_inputs
set_output_delay -clock clk -max [expr {$core_scan_budget - $engine_insertion}] $core_scan_outputs
set_output_delay -clock clk -min [expr {-$engine_insertion}] $core_scan_outputs

set apb_scan_budget [expr {0.4 * $apb_period}]
set_input_delay -clock apb_pclk -max [expr {$apb_insertion + $apb_scan_budget}] [get_ports "scan_in\[$apb_chain\]"]
set_input_delay -clock apb_pclk -min $apb_insertion [get_ports "scan_in\[$apb_chain\]"]
set_output_delay -clock apb_pclk -max [expr {$apb_scan_budget - $apb_insertion}] [get_ports "scan_out\[$apb_chain\]"]
set_output_delay -clock apb_pclk -min [expr {-$apb_insertion}] [get_ports "scan_out\[$apb_chain\]"]

# In functional mode scan_en holds every flop on its functional input, so a scan_in transition reaches
# no register and nothing outside samples scan_out. The ports keep their budgets in shift mode.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# resets
# rst_n is asynchronous and reaches only the first stage of its synchronizer, so it is bounded to one core period and has no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is asynchronous and reaches only the first stage of its synchronizer, so it is bounded to one apb period and has no hold check
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
