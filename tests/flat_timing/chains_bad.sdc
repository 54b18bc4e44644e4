source [file join [file dirname [info script]] chains_good.sdc]

# a setup miss and a hold miss behind the chain head
set_max_delay 1 -from [get_pins head/CLK] -to [get_pins next/SI]
set_min_delay 300 -from [get_pins next/CLK] -to [get_pins feeder/SI]

# registers cut from the scan inputs they feed
set_false_path -from [get_pins feeder/CLK]
set_false_path -from [get_pins scan_in_hold/CLK]
