=============================
rcu_top clock tree, first try
=============================

The stock clock tree builder ran on the placed top with the SRAM clock pins disconnected, BUFx12f and
BUFx8 buffers and M7 wire parasitics, and the SRAMs were hung on the nearest leaf net afterwards.

.. code-block:: text

   before repair: setup WNS -756 ps, hold WNS -670 ps
   latency: clk flops 160 ps, u_tile4/clk 882 ps, SRAM clk up to 1,027 ps
   repair_timing stopped at WNS -434 ps after 2,500 moves

The tile views came from the placed tile, whose clock pin still carried an unbuffered net (184 fF, a
776 ps clock path in the view). The builder drove eight such pins 100 to 300 um from its root on a
separate macro tree, and an SRAM hung on a leaf inherited that branch. The run was stopped.

A scratch run of the register tree alone, with every macro off the tree, showed the corner trunk and
the band's tree at 169 to 359 ps with 190 ps of skew between the B load and result data flops, and
setup and hold near -50 ps before repair. The top tree has to be rebuilt against views of the tile
with its own tree, and the tile's internal skew (163 ps in its first tree) must come down before the
flat 100 ps skew target can be met.

Own trunk and H-tree
====================

The second tree (``flow/rcu_top/cts.tcl``) is the project's own: a trunk from the southwest corner up
the west edge to the band, an H-tree from the band's centre to the eight tile clock pins, and register
taps behind four BUFx2, with the SRAM clock pins hung on the register tree. Its report
(``reports/6_cts.latency.txt``) adds the tile's own insertion from its clock tree run (105 to 268 ps) to
the latency at each tile pin:

.. code-block:: text

   u_tile0/clk    465.7 ps, tile flops   570.7 to   733.7 ps
   u_tile2/clk    445.7 ps, tile flops   550.7 to   713.7 ps
   u_tile4/clk    467.1 ps, tile flops   572.1 to   735.1 ps
   u_replay.u_sram_b0_lo.u_macro/clk    541.0 ps
   u_replay.u_sram_a1_lo.u_macro/clk    645.5 ps
   tile flops flat: 550.7 to 735.1 ps

The top's own registers were clocked at 260 to 640 ps. After repair, setup was -23.15 ps at the
``hold`` inputs of u_tile7, u_tile6 and u_tile3, and hold +5.98 ps after 3,222 buffers. Moving the
clock gates ahead of the delay chain made the spread worse and was undone.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - This tree
   * - insertion, corner pin to any flop
     - 600 ps
     - 735 ps
   * - skew, flat
     - 100 ps
     - 345 to 475 ps

Both misses stand open. The tile views used here still came from the placed tile, whose clock pin
carries 184 fF with no tree, which alone puts about 160 ps into each tile pin's latency; the tile's
own spread of 163 ps is more than the flat skew limit by itself. The next tree is built against
views of the tile with its clock tree, and the tile's tree is rebuilt first (runs/tile-clock-tree.rst).
