=============
Release 1.1
=============

Release 1.1 is to be GONDOMAR-RCU with timing views that the chip's integration can read in place
of the netlists. It is not made yet: its clean build stopped in the top's closing stage, the fix
changed a flow script, and a release must come from one clean build with no flow change after it.
This record gives that build, the fix, and the figures of the same build continued with the fix. The RTL, the tile's layout and every flow script but the views' are those of release 1.0.
The tile's views feed the top's synthesis, so the top was built again from synthesis on them.

What changed from 1.0
=====================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Change
   * - Liberty views
     - Written by ``flow/view_liberty.tcl`` instead of ``write_timing_model``: input checks as
       tables over the data and clock edge with the block's derates inside, clock-to-output arcs as
       tables over clock edge and load without derates, a late and an early arc per output, the
       wires read again at every load (runs/views-1.1.rst). The tile has one view a corner for
       both modes, the top one a corner and mode.
   * - View check
     - ``make view-vs-flat`` judges the views of both levels against flat timing at SS, TT and FF
       in both modes, against the fixed bound of doc/plan.rst (Timing views), in the context of
       ``constraints/rcu_top.context.sdc``. The table of traced differences is removed.
   * - Hand-off
     - The top's Liberty per corner and mode, six files.
   * - Documents
     - The plan states the views and their bound, the integration notes their measured accuracy,
       and the design review says what was done instead of naming reviewers.

How it was built
================

A fresh clone at commit 4f667b1 ran ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` with
``build/`` a link to an empty folder (run release-1.1-a). The tile was built again from synthesis
and repeated release 1.0's routing exactly (6,408, 1,090, 773, 77, 3, 3 and 0 router markers), and
its views were byte for byte those that attempt 3 of runs/views-1.1.rst had judged. The top was
synthesized again on them and routed to 0 markers. Its closing stage then put eight BUFx2_R delay
cells on hold endpoints under 5 ps and stopped in the incremental detailed route, after 2 h 4 min
of the run::

   [ERROR DRT-1231] Pin u_replay.u_skid_b.address_entry\[61\]$_DFFE_PP_/SI does not have access point
   Error: eco_apply.tcl, 170 DRT-1231

The pin is on a net that the stage had not touched. The release 1.0 build placed no delay cell
there and did not meet it. Commit e220cda makes the closing stage read the pin from its log, remove
the wires of that cell's nets and route again, up to three times.

The same build folder was then run on with ``make signoff`` at e220cda (run release-1.1-b). The
content stamps redid the closing stage of both levels. The tile's came out unchanged, so nothing
after it ran again, and the top went on from its closing stage.

What the top's repair added or removed against 1.0
===================================================

The top's hold repair reads the tile's event outputs through the views. With the early arcs it sees
them as flat timing does, up to 25 ps sooner at SS than the 1.0 views gave, and with the input
tables it sees the tile inputs up to 28 ps less pessimistic. Hold buffers by stage, and at global
route by the unit of the register that each buffer chain ends on:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Release 1.0
     - Build at 4f667b1
   * - hold buffers after the clock tree
     - 1,556 (1,206 endpoints)
     - 1,510 (1,183 endpoints)
   * - hold buffers at global route, two rounds
     - 735 and 58
     - 640 and 223
   * - chains ending in the collector (the tiles' event outputs)
     - 94
     - 101
   * - chains ending in the result fold
     - 124
     - 81
   * - chains ending in the replay unit
     - 631
     - 630
   * - buffers driving tile pins (``scan_in``)
     - 6
     - 6
   * - closing stage, after detailed routing
     - +16.9 ps setup, -1.2 ps hold; 7 cells to RVT, 28 delay cells
     - -15.4 ps setup, -2.8 ps hold; 68 cells swapped, then +13.4 ps and +0.3 ps; 8 delay cells

Seven more buffer chains end in the collector, where the tile's event outputs arrive, which is what
the early arcs show. The other differences follow the new placement of the top, whose synthesis
netlist changed with the tile's Liberty and with the source path that Yosys writes into it (the
netlists of 1.0 and of this build differ in their ``src`` attributes and in the order of the
module's ports), so they are not all caused by the views.

The continued build
===================

In the continued build (run release-1.1-b) the top's closing stage put the same eight delay cells
in and the router stopped again on the same pin. The first retry removed that pin's net
(``u_replay.u_skid_b.address_entry[61]/SI``) and routed again. That route ran every iteration and
ended with 37 markers (36 metal spacing, one short), 29 on M2 and 8 on M1, each between a supply
rail and a clock net at the root of a tap or a clock gate (``clknet_0_clock_tap_west_clk``, seven;
``clknet_0_clock_tap_east_clk``, five; the A and B broadcast gates' nets). The first route before
the error had reached the same 37 at 70%. So the stop on the pin came with markers on the clock
roots that no retry of one net removes, and the cause of those markers was not found in this
session. The release 1.0 closing stage routed 28 delay cells to 0 markers with the same script.

The build was stopped before sign-off, since its layout carries the markers. Its views were
written and judged (below). A fault in ``flow/flow.mk`` showed there: the helper that runs a level's
view sessions side by side ended the recipe with ``exit``, so the top's shift views were never
written and the stage still passed. The shift views of this build were written by hand with the
same script and settings, and the helper now ends with a test of the status.

Views of the new top
====================

``make view-vs-flat`` ran on this build's layouts (run view-vs-flat-b) with the flow's own
extraction in place of the sign-off command's, since no sign-off run was made. It took 179 s for
the 24 sessions, six at a time.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Difference, view minus flat, every pin, corner and mode
     - Pin checks outside the bound
   * - ``rcu_tile``
     - -0.9 to +1.9 ps
     - none
   * - ``rcu_top``
     - -16.5 to +13.9 ps
     - 464: ``res_data`` 282 and ``res_valid`` 8, ``b_data`` 98, ``a_data`` 56, ``scan_in`` 28,
       and ``scan_out[35]`` once (+3.07 ps hold at SS in shift mode)

The top's misses are the inputs on long nets of attempt 3, with ``res_valid`` among them on this
layout, and one scan output 0.07 ps over. Hold reads up to +13.9 ps optimistic (``scan_in[17]``, SS,
shift) and +7.6 ps at FF, setup up to -16.5 ps pessimistic. The self-test then shifted the SS
views of both levels by 20 ps and saw both fail (``SELFTEST PASS: views shifted by 20 ps fail at
both levels``).

What was not done
=================

Release 1.1 was not made. The top built on the new tile views has 37 router markers, no sign-off
run was made on it, no ``signoff run --release`` was run and no release manifest was written.
``make handoff`` was not run on the new views. The views of this build were judged with the flow's
extraction, not the sign-off command's, and flat timing and the other project checks did not run
on it. The cause of the markers at the clock roots is the next work, then one clean
``make signoff``.
