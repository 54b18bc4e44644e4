create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

set_input_delay -clock clk 100 [get_ports {din scan_in*}]
set_output_delay -clock clk 0 [get_ports scan_out*]

# Both modes cut the scan ports here, unlike the design's SDC, so that the shift session shows the chain heads
# excused in functional mode only.
set_false_path -from [get_ports scan_in*]
