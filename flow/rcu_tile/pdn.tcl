set input_db 2_floorplan.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps and pins on M5
# At a 5.4 um pitch a clock buffer midway between straps drew its current over 2.7 um of 18 nm rail and
# the tile dropped 0.355% against its 0.3%; at 2.7 um, as in the top's band, no cell is more than
# 1.35 um of rail from a via stack.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

write_db $build_dir/3_pdn.odb
