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
