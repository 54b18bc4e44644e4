# floorplan
# four tiles of 72.36 um and three channels across, two tile rows and the band up the die
set tile_channel 6.48
set die_margin 5.4
set band_height 79.38
set core_margin 0.54
set sram_halo 2.16
set tile_halo 1.08
set sram_pair_gap 24.0
set sram_centre_gap 40.0

# routing
set top_layer M7

# placement
set place_density 0.6

# scan
set scan_chains 6
set scan_chain_limit 700
set core_chains {48 49 50 51 52}
set apb_chains {53}

# clock tree
# the tiles' own insertion (105 to 268 ps at SS after their tree) comes on top of the top's latency to their pins
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set clock_bottom_layer M4
set tile_insertion {105 268}
# the register taps wait for the tiles' own insertion through a chain of delay buffers
set tap_delay_buffer BUFx2_ASAP7_75t_L
set tap_delay_stages 4

# timing repair
set setup_margin 5
set hold_margin 12
