======================
rcu_tile placement
======================

The full flow from synthesis with the kept settings, on the RTL of the working tree that became
commit 2b64ce7.

.. code-block:: text

   synthesis 21,613 cells, 2,853.7 um2, 3,051 flops, SLVT 0
   core 70.20 x 75.60 um, die 72.36 x 77.76 um, 845 taps and end caps
   worst slack max 9.68, min 10.04, tns 0.00
   shift: worst slack max 3101.21, min 10.05
   Design area 3097 um^2 58% utilization.

The outline comes from 3,076.1 um2 of cells after the scan swap at 58%. Six chains of 508 and 509
flops are stitched by placement. The worst path runs from ``completion_row[1]`` through the compare
store's slot decode (fanouts of 59 and 33, buffered) to ``rev_mismatch[1]``, 14 levels, arriving at
869 ps. The lane paths to the accumulators have +23.5 ps.

The floorplan check passed all 14 items on this database (utilization 58.4%, 211 pins on the north
edge and none above M5, every flop on exactly one chain). It failed, as it should, on a copy with the
``hold`` pin moved to the east edge and on settings with 70% utilization.

Not checked in this run: the clock tree, routing and the ICG enable timing with a real tree.
