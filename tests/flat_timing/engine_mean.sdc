source /opt/signoff/sdc.tcl

create_clock -name clk -period 943 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# the block's own way, from the register nearest the mean clock arrival
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 380 [get_ports {a_* b_* res_*}]
set_input_delay {*}$outside -min 0 [get_ports {a_* b_* res_*}]
set_input_delay {*}$outside -max 420 [get_ports step_*]
set_input_delay {*}$outside -min 0 [get_ports step_*]
set_output_delay {*}$outside -max 470 [get_ports mis_*]
set_output_delay {*}$outside -min 0 [get_ports mis_*]
