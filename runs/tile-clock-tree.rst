=========================
rcu_tile clock tree
=========================

The tile's tree was built by the stock builder with BUFx12f buffers and M5 wire parasitics, then the
SDC was read again with the tree marked as built and setup and hold were repaired at both corners.
The netlist is that of the tile's synthesis at 21:48, from the working tree of that time. The compare
store changed after it (commits f0adbf4 and 054ed43), so this layout is behind the RTL.

.. code-block:: text

   insertion at slow 180 to 268 ps, skew 88 ps rise, 96 ps fall
   insertion at fast 106 to 157 ps, skew 51 ps
   before repair: setup -112.6 ps, hold -47.5 ps (2,480 endpoints)
   after repair:  setup +4.5 ps (slow), hold +13.1 ps (slow), +10.6 ps (fast)
   2,705 hold buffers, utilization 65% (3,429 um2)

The aim was 200 ps of insertion, the tile's share of the 600 ps cap from the corner pin, with skew
well under 100 ps. The 75 clock gates are sinks of their own branches (root, two levels, two delay
buffers, the gate at 36 to 80 ps, two levels below it), and the builder gives the 63 ungated
registers nine delay buffers (158 ps) to meet them. Other settings were tried on the same database:

.. list-table::
   :header-rows: 1

   * - Tree (slow corner, before repair)
     - Min (ps)
     - Max (ps)
     - Skew (ps)
   * - stock, default clustering (kept)
     - 177
     - 267
     - 90
   * - clusters of 40 um, with or without level balancing
     - 181
     - 268
     - 88
   * - clusters of 60 um, macro clusters of 40 um
     - 171
     - 276
     - 105
   * - no insertion delay
     - 86
     - 253
     - 167
   * - own leaf buffers under each gate, tree on clk only
     - 155
     - 473
     - 318

The miss stays open. The next tree needs one buffer level under each gate and a hand-set delay on
the ungated branch, or clock gates of more drive in the RTL. The 2,705 hold buffers, mostly on scan
inputs next to their flops and on the SRAM-facing ports, added 7 points of utilization.
