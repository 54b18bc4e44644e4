==========================================
rcu_tile synthesis: threshold voltage mix
==========================================

Synthesis of rcu_tile at TERMS = 8 with the flow settings for ASAP7 at this size (empty adder map,
``-noabc``, the worst-case corner) was first run with LVT, RVT and SLVT cells allowed.

.. code-block:: text

   21,521 cells, 2,845 um2, 3,051 flops (DFFHQNx1), 75 ICGx1
   SLVT 7,774 cells = 36.1%
   logic-only STA, SS: WNS +306 ps

The mapper spent SLVT wherever it gained a little delay, which put the share over the 35% cap of the
specification while the logic had 300 ps to spare. SLVT was dropped from synthesis and from placement
repair.

.. code-block:: text

   21,526 cells, 2,829 um2, SLVT 0, RVT 11,544
   logic-only STA, SS: WNS +177 ps

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - SLVT share
     - Logic-only WNS
   * - LVT RVT SLVT
     - 21,521
     - 36.1%
     - +306 ps
   * - LVT RVT
     - 21,526
     - 0%
     - +177 ps

The lane stages sat near 590 ps each in a separate check with ideal wires, so review finding R8
(lane stage 2 at 943 ps) is met with LVT alone at this stage. Placed and routed timing decide it.
These runs used the RTL of the working tree that became commit 2b64ce7.
