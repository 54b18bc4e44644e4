# floorplan
# the core width gives four tiles and three 12 um channels across the top's 320 um die
set utilization 58
set core_width 70.2
set core_margin 1.08
set pin_edge top

# routing
set top_layer M5

# placement
set place_density 0.65

# scan
set scan_chains 6
set scan_chain_limit 700
