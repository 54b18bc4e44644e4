=====================================
rcu_tile placement: scan enable tree
=====================================

The first placement read the functional SDC, in which ``scan_en`` is held at 0 by case analysis.

.. code-block:: text

   worst slack max 47.92, tns 0, worst slack min 8.93
   max slew 13757 ps on every SE pin

``repair_design`` skips a net under case analysis, so the 3,126 scan enable loads were left on one
unbuffered net. The flow now reads a third mode file, ``constraints/rcu_tile.flow.sdc``, that leaves
``scan_en`` free.

A second run gave ``scan_en`` the scan input budget (0.4 of the period) in that mode. Timing-driven
placement then chased 2,161 scan enable endpoints at -442 ps and the functional slack fell to
+29.8 ps. In the flow mode ``scan_en`` now has no input delay. It is quasi-static, and sign-off holds
it by case analysis in both modes, so the flow only buffers it for slew, capacitance and fanout.

.. list-table::
   :header-rows: 1

   * - Run
     - scan_en in the flow
     - WNS
     - Slew violations
   * - tile-place-case
     - case analysis
     - +47.9 ps
     - every SE pin
   * - tile-place-budget
     - input budget
     - +29.8 ps
     - none
   * - tile-place
     - free, no budget
     - +9.7 ps (later RTL)
     - none
