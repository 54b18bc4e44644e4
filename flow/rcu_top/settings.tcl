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
# port strips, inside the north and west margins, for the ports' own buffers only
set port_strip_rows 4
set port_strip_width 1.89
set port_buffer_reach 5.0
set port_clocks {clk apb_pclk}
# clock ports whose first tree buffer stands at the pin, in the port strip
set pin_clock_buffers {clk}

# routing
set top_layer M7

# placement
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.6
# Global placement leaves some port registers of the north ports over the north tiles, and repair
# puts its cells for the port nets beside the port buffers. The legalizer's default window of 100
# rows then meets only the filled strip, so it searches 100 um.
set place_max_displacement {27 100}

# scan
set scan_chains 6
set scan_chain_limit 700
set core_chains {48 49 50 51 52}
set apb_chains {53}

# clock tree
# the tiles' own insertion is read beside their timing views, and the register taps wait for it
# through chains of delay buffers, sized from that insertion at each run
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
# leaves sized down to their load, smallest first, while each register's clock slew stays within
# 50 ps at SS on placement estimates (about 37 ps at TT against the limit of 60 ps)
set cts_leaf_ladder {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_leaf_slew 50
set trunk_buffer BUFx16f_ASAP7_75t_L
set clock_bottom_layer M4
# the trees below the taps are estimated on M7, since on M5 the builder's own trees spread 30 ps more
set clock_wire_layer M7
set tap_delay_buffer BUFx2_ASAP7_75t_L
set sram_clock_buffer BUFx8_ASAP7_75t_L
set tap_delay_stages 4
set balance_rounds 4
# A leaf buffer further than this from the centre of its sinks is moved there. In release-1.2-a every
# leaf within 23 um of that centre gave its registers under 50 ps of slew at TT; the two gated
# leaves at 33 and 59 um gave 60 to 63 ps, over the limit of 60 ps.
set leaf_buffer_reach 25.0

# timing repair
# slew and capacitance are repaired 20% inside their limits, since detailed routing lengthens some wires
set slew_margin 20
set setup_margin 5
# Global routing estimates left one hold endpoint in a hundred 9.5 ps short of its routed hold, and
# the closing stage repairs the rest on the routed database.
set hold_margin 10
# The tree stage's hold repair may use the kit's delay cells, which the platform bars with every
# *xp* cell. The repair takes the one with the most hold delay per area, HB4xp67: at the tree stage
# of a trial top (doc/plan.rst, Repair margins) it met hold with 288 of them and one BUFx2
# (29.5 um2), where BUFx2 alone took 581 (42.4 um2). Its pins are M1 bars at the cell's edges, as a
# buffer's are. The global-route stage repairs with BUFx2: there the HB4xp67, seven sites wide,
# left 24 cells beside the SRAM inputs that legalizing could not place (DPL-0036).
set tree_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Buffers and inverters with 25 ps of setup slack are sized down after the tree's repair (flow/downsize.tcl):
# routing and extraction cost the top's 200 worst setup endpoints up to 14.5 ps in release 1.2
# (doc/plan.rst, Repair margins), and the setup margin is 5 ps. The slew of 80 ps is the tiles'
# input limit of 100 ps less the repair margin of 20%.
set downsize_keep 25
set downsize_slew 80
# After a trial of the closing stage on the second pass's top, one register read 0.3 ps of hold on
# the rerouted wires, 8 ps less than sign-off had read before the reroute, so the top repairs to 5 ps.
set eco_hold_target 5.0
# Flat timing read the top's port paths up to 8.1 ps below the top's own constraints in run
# release-1.3-a, where the closing stage's RVT swaps had left them 5 ps, so those swaps keep 15 ps.
set eco_power_margin 15

# global routing
# over the tiles only M6 and M7 are free, so the band's M2 and M3 are derated as in the tile
set route_adjustment {M2 0.5 M3 0.4 M4 0.15 M5 0.15 M6 0.1 M7 0.1}

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
