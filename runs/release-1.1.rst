=============
Release 1.1
=============

Release 1.1 is GONDOMAR-RCU with timing views that the engine's integration can read in place of
the netlists, checked against flat timing at both levels. It was built by one ``make signoff``
from a fresh clone of commit 9a87709 (run release-1.1) and signed off at both levels. The RTL and
the tile's layout are those of release 1.0. The tile's Liberty views are new, and they feed the
top's synthesis, so the top was built again from synthesis on them.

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
       both modes, the top one a corner and mode. Each view is written in a session with one
       corner.
   * - View check
     - ``make view-vs-flat`` judges the views of both levels against flat timing at SS, TT and FF
       in both modes, against the fixed bound of doc/plan.rst (Timing views), in the context of
       ``constraints/rcu_top.context.sdc``. The table of traced differences is removed.
   * - Closing stage
     - ``flow/eco_apply.tcl`` takes the clock tree's non-default rule off the clock root nets before
       its incremental route, routes again when the router stops with DRT-1231, and fails when the
       route leaves markers (below).
   * - Hand-off
     - The top's Liberty per corner and mode, six files; 41 files in all.
   * - Documents
     - The plan states the views and their bound, the integration notes their measured accuracy,
       and the design review says what was done instead of naming reviewers.

How it was built
================

A fresh clone at commit 9a87709 ran ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` with
``build/`` a link to an empty folder, on 15 cores, from 09:08 to 11:36 (run release-1.1).

* The tile was built again from synthesis and repeated release 1.0 exactly: the same router
  markers (6,408, 1,090, 773, 77, 3, 3, 0), and a final netlist and LEF equal byte for byte to
  1.0's. Its Liberty views are the new ones.
* The top's synthesis netlist and its databases up to the clock tree are equal byte for byte to
  those of the first attempt (run release-1.1-a, below). Its global-route database differs from
  that attempt's in 24 bytes with the same log, and the detailed route gave the same markers
  (6,611, 1,007, 592, 5, 0).
* The top's closing stage swapped 68 cells to a faster flavour, put eight BUFx2_R delay cells on
  the eight hold endpoints under 5 ps, took the non-default rule off 18 clock nets, and routed
  with 28, 1, 1 and 0 markers.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``signoff run signoff/rcu_tile.toml --record``
     - SIGNOFF PASS, 27 checks passed; figures equal to release 1.0's
   * - ``signoff run signoff/rcu_top.toml --record``
     - SIGNOFF PASS, 29 checks passed; setup +13.4 ps at SS, hold +6.4 ps at FF
   * - flat timing
     - FLAT TIMING PASS: setup +7.7 ps at SS, hold +6.4 ps at FF, in both modes; 619 engine port
       registers within 50 ps of their target at each corner
   * - IR sum, SLVT share, scan shift
     - PASS: VDD 1.632% and VSS 1.753% summed over both levels; SLVT 1.53% (tile) and 0.26% (top);
       54 chains shift through the routed netlists
   * - testbench on the routed netlists, four-state
     - PASS: holds, results and workload (hold response 1 cycle, worst mismatch latency 10 cycles,
       32.000 products per term per cycle); four-state, 196 cycles with no unknown control output
   * - self-tests
     - PASS: scan shift, the netlist bench and flat timing each fail on their broken copies
   * - view against flat
     - FAIL, a listed miss (``signoff/pending``): the tile's views within -0.9 and +1.9 ps at every
       pin, corner and mode; the top's outside the bound at 466 pin checks, its inputs on long nets
       and one scan output (below). Its self-test, views shifted by 20 ps, fails at both levels as
       it must.

``make signoff`` therefore exited non-zero, on the view check alone.

The release runs
================

Commit 053614a adds the figures that ``--record`` wrote to ``runs/signoff.csv`` and changes no input
of a flow stage. On the same build, at that commit, the sign-off command ran once more at each level
with ``--release``, which judges the bench, coverage and mutants again and compares the figures with
``runs/signoff.csv``, and ``make handoff`` wrote the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``signoff run signoff/rcu_tile.toml --release``
     - SIGNOFF PASS, 28 checks passed; mutants 29 of 30 and 20 of 20 in control
   * - ``signoff run signoff/rcu_top.toml --release``
     - SIGNOFF PASS, 30 checks passed; mutants 28 of 30 and 19 of 20 in control
   * - ``make handoff``
     - HANDOFF PASS, 41 files (``release-1.1-manifest.tsv``). Against release 1.0's manifest, the
       tile's LEF, netlists, SDC and insertion files have the same SHA-256 and its Liberty views
       are the new ones. Its SPEF files differ only in their date line, and its GDS in 1,144 bytes
       from the header's date field on, which were not compared further. Every file of the top is
       new but its LEF, which has the same outline and pins.

What the closing stage met
==========================

The first clean run (run release-1.1-a, commit 4f667b1) rebuilt the tile exactly and stopped in
the top's closing stage, after it had put the same eight delay cells in::

   [ERROR DRT-1231] Pin u_replay.u_skid_b.address_entry\[61\]$_DFFE_PP_/SI does not have access point

Commits e220cda and c256ec1 added a retry: read the pin from the stage's log, remove that net's
wires and route again. On the same build continued at c256ec1 (run release-1.1-b), the retry ran
every iteration and ended with 37 markers, 36 metal spacing and one short, 29 on M2 and 8 on M1.
Each of the 36 spacing markers touched a clock net that carries the tree builder's non-default rule
of double spacing (the roots of the three register taps and of the broadcast gates,
``clknet_0_*``), against a supply rail, a neighbour or a cell; the short lay between two signal
nets (``res_data[116]`` and ``net11098``). The first route of the stage, before the stop, had reached
the same 37 in its second iteration. Release 1.0's closing stage had shown 35 M1 and M2 spacing
markers in its second iteration too, and was down to 2 markers in its fourth and none in its sixth;
that run did not record their nets.

The stage was then run alone on that build's routed database with one change: the rule taken off
the 18 nets that carried it, after the incremental global route and before the detailed route
(run eco-ndr, 12 threads). The route ended with 28, 1, 1 and 0 markers, none at a clock net, in
9 minutes, and the router did not stop on any pin. The clock nets' wires stay as the first route
laid them, and any wire added beside them keeps the kit's own spacing, which the sign-off rule deck
checks. The cause inside the router, which judges the same wires clean in one pass and against the
rule when it reads them back, was not found. That change is commit 9a87709, with the stage now
failing on any marker left in its route report (c783ab8).

While the release build ran, the rest of the flow and the sign-off checks that need no bench ran
on that database (run release-1.1-pre, 3 threads): routing, slack, clocks, electrical, sdc,
constrained, placement, parasitics, corners, size, drc, lvs, power, ir, equiv, rtl, structure,
crossings, macros, grid, exceptions and gatesim passed; goals could not be judged without the
bench's figures. The release build then gave the same closing stage
(68 swaps, 8 delay cells, markers 28, 1, 1, 0) and the same sign-off figures.

What the top's repair added or removed against 1.0
===================================================

The top's hold repair reads the tile's event outputs through the views. With the early arcs it sees
them as flat timing does, up to 25 ps sooner at SS than the 1.0 views gave, and with the input
tables it sees the tile inputs up to 28 ps less pessimistic. Hold buffers by stage, and at global
route by the unit of the register that each buffer chain ends on (the release build's stages up to
the closing stage are those of run release-1.1-a, whose reports these are):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Release 1.0
     - Release 1.1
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
netlists of 1.0 and 1.1 differ in their ``src`` attributes and in the order of the module's
ports), so they are not all caused by the views.

Figures against 1.0
===================

The tile's sign-off figures are release 1.0's to the last digit. The top's, from its sign-off run
and from flat timing of both netlists:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - top setup slack, SS
     - +16.9 ps
     - +13.4 ps
   * - top hold slack, FF
     - +4.8 ps
     - +6.4 ps
   * - flat setup and hold
     - +7.7 ps, +4.8 ps
     - +7.7 ps, +6.4 ps
   * - insertion, SS / TT / FF
     - 484.2 / 371.3 / 310.4 ps
     - 477.6 / 363.3 / 303.0 ps
   * - skew, flat, SS / TT / FF
     - 76.1 / 61.7 / 56.7 ps
     - 73.7 / 57.7 / 53.3 ps
   * - engine port registers, SS
     - 409.0 to 460.6 ps
     - 405.8 to 456.7 ps
   * - top cells (logic / placed)
     - 17,338 / 24,179
     - 17,338 / 24,218
   * - top wire length
     - 358,725 um
     - 357,241 um
   * - top power at TT, workload
     - 81.8 mW
     - 81.8 mW
   * - IR drop summed, VDD / VSS
     - 1.679% / 1.812%
     - 1.632% / 1.753%
   * - timed endpoints, top
     - 17,004
     - 17,052

Views of the release
====================

``make view-vs-flat`` ran inside the release build (run view-vs-flat-c) on the release layouts and
the sign-off command's SPEF, 24 sessions. Its tables are in doc/integration.rst (How the views were
checked); in short, as view minus flat over every pin, corner and mode:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Difference
     - Pin checks outside the bound
   * - ``rcu_tile``
     - -0.9 to +1.9 ps
     - none
   * - ``rcu_top``
     - setup -16.5 to +0.6 ps, hold -0.8 to +13.9 ps
     - 466: ``res_*`` 284, ``b_*`` 98, ``a_*`` 56, ``scan_in`` 27, and ``scan_out[35]`` once
       (+3.04 ps hold at SS in shift mode)

The top's misses are those of the runs on the earlier layouts (view-vs-flat-a3 and -b): inputs
whose nets run 20 to 23 fF inside the top, where the view holds one lumped pin capacitance and
checks from an ideal edge at the pin, so the context's BUFx4 drives a lumped load through the view
where flat timing sees the routed net (runs/views-1.1.rst, attempt 3, traces ``b_data[29]``). Hold there reads up to +13.9 ps optimistic at SS (``scan_in``), +7.6 ps at FF, and
setup up to 16.5 ps pessimistic. The fix not made is an effective pin capacitance for the assumed
driver, or checks taken behind the driver (``signoff/pending``, runs/views-1.1.rst).

Contents
========

``make handoff`` writes the hand-off views into ``build/handoff/`` (doc/integration.rst, Hand-off
views). They are not committed. ``release-1.1-manifest.tsv`` beside this record is the manifest
that the release build gave, generated by ``scripts/handoff.sh``, with the SHA-256 of every file.
Its commit column names the checkout that wrote the views, since the build results carry no commit
of their own.

What the release does not contain
=================================

The top's views miss the bound of doc/plan.rst at its inputs on long nets (above and
``signoff/pending``); an integrator must judge hold at ``a_*``, ``b_*``, ``res_*`` and ``scan_in``
flat, as doc/integration.rst says. The SRAMs are the kit's abstract ``fakeram_256x64``, so the
top's GDS holds them as empty cells and their power and IR figures are estimates.
doc/integration.rst names what was not checked.
