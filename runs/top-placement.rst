====================
rcu_top placement
====================

The top was synthesized with the tiles and SRAMs as black boxes timed by the placed tile's Liberty
view and the SRAM's view, then floorplanned, gridded, scan-swapped and placed. RTL of the working tree
that became commit f0adbf4.

.. code-block:: text

   die 319.68 x 245.70 um (1.301:1), channels 6.46 and 6.50 um
   19,312 cells (2,815 um2 without taps), 1,512 repair buffers, SLVT 0
   repair_timing: WNS -66.1 -> +0.7 ps
   chains: 5 x 627/628 in clk, 1 x 85 in apb_pclk

.. list-table::
   :header-rows: 1

   * - Figure
     - func (SS)
     - shift (SS)
   * - setup WNS
     - +0.71 ps
     - +1,483 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS (FF, ideal clocks)
     - -10.96 ps
     - -10.96 ps
   * - slew violations
     - 6 (up to 421 ps)
     - 6

The worst path is the result port's valid, which enables all 384 result port flops straight from the
port: ``res_valid`` (380 ps budget) through two BUFx2 of fanout 10 and an AO21 to
``u_result_fold.port_data[227]``, arriving at 877.9 ps. The six slew violations are INVx1 cells that
drive ``mis_cols`` outputs over 80 um to the north edge; placement repairs design rules before timing,
whose threshold voltage swaps leave them, so a second design repair after timing repair is the fix.
Hold misses are at the SRAM write data pins and neighbouring scan inputs, left to hold repair after the
clock tree.

A first attempt found only 9 flops in the APB clock domain with ``all_registers -clock apb_pclk`` in
the placement session; the chains are now split by tracing each flop's clock pin through buffers and
clock gates to its port, which finds all 85.

The floorplan check passed all 20 items and failed 3 on a copy with ``u_tile1`` unmirrored, ``a_valid``
on the south edge and a buffer inside an SRAM keep-out.
