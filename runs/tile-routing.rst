=======================
rcu_tile routing
=======================

Global routing ran with a layer adjustment of 0.25 on M2 to M5 and the clock on M4 and M5.

.. code-block:: text

   overflow 0; M2 51%, M3 56%, M4 13%, M5 12% of the derated resources; 160,546 um
   before repair: setup -33.2 ps (TNS -5,382 ps, 582 endpoints), hold +4.9 ps
   after repair:  setup -3.5 ps (TNS -6.7 ps, 3 endpoints at u_accumulators row 20), hold +7.8 ps

With no overflow and setup within 4 ps, detailed routing was started. Its first start stopped at
once, since ``detailed_route`` no longer takes ``-bottom_routing_layer`` (DRT-0509); the layers now
come from ``set_routing_layers``.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes
     - Markers left
   * - 0
     - 18
     - 6,845 (M2 end-of-line keep-out 1,968, rechecks 1,010, shorts 665)
   * - 1
     - 24
     - 2,426
   * - 2
     - 17
     - 583
   * - 3
     - running
     - 425 at 23:27

The run ended with the session that had started it, in iteration 3, before it saved a database, so
the iterations above left no routed tile. Detailed routing was started again from the same global
route at 23:53 with 10 threads in place of 6 (so its result need not repeat the first run's
markers).

The second run, from the same global route with 10 threads, followed the first closely: 1,067
markers after iteration 1 and 583 after iteration 2, at 00:58, when it was stopped in iteration 3 to
land the work. Neither run saved a routed database.

Detailed routing is the long pole: at 65% utilization nearly all wiring sits on M2 and M3 while M4
and M5 carry 12 to 13%. The next pass should raise the adjustment on M2 or lower the placement
density. The routed tile's slack, DRC count, GDS and views are recorded once a run ends.
