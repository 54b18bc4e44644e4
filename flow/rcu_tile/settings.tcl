# floorplan
# the core width gives four tiles, three 6.48 um channels and two 5.40 um margins across the top's 319.68 um die
set utilization 58
set core_width 70.2
set core_margin 1.08
set pin_edge top

# routing
set top_layer M5

# placement
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.65

# scan
set scan_chains 6
set scan_chain_limit 700

# clock tree
# the tile's own insertion is budgeted at 200 ps of the chip's 600 ps from the corner pin
set cts_buffers BUFx12f_ASAP7_75t_L
set cts_root_buffer BUFx12f_ASAP7_75t_L
# leaves sized down to their load, smallest first, while each register's clock slew stays within
# 50 ps at SS on placement estimates (about 37 ps at TT against the limit of 60 ps)
set cts_leaf_ladder {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_leaf_slew 50
set clock_bottom_layer M4
# the ungated registers sit behind a buffer in place of a gate, and gates are grouped on a 24 um grid
set cts_free_gate BUFx4_ASAP7_75t_L
set cts_group_pitch 24
# a BUFx2 ahead of a gate adds 20 to 28 ps at SS, and its L, R and BUFx3 variants trim by 3 to 5 ps
set cts_delay_buffer BUFx2_ASAP7_75t_L
set cts_delay_step 24
set cts_delay_ladder {BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set cts_trim_tolerance 3
set cts_balance_rounds 6

# timing repair
# slew and capacitance are repaired 20% inside their limits, since detailed routing lengthens some wires
set slew_margin 20
set setup_margin 5
# Global routing estimates left one hold endpoint in a hundred 7.5 ps short of its routed hold, and
# the closing stage repairs the rest on the routed database.
set hold_margin 8

# global routing
# M2 and M3 carry the pin access and most short nets, so their capacity is derated harder to move
# longer nets up to M4 and M5, which keeps detailed routing out of crowded M2
set route_adjustment {M2 0.5 M3 0.4 M4 0.15 M5 0.15}

# fill
# fillers for every implant, since each needs its own, and no decap cells, whose M1 shapes
# can land on wires routed before them
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
