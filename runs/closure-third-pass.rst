=========================
Third pass to sign-off
=========================

Both levels were built from an empty build folder by one ``make signoff FLOW_THREADS=12
SIGNOFF_THREADS=12`` in a fresh clone at commit 19110f7, on 15 cores. The run took 2 hours and 32
minutes: 54 for the tile to its views and picture, 51 for the top with its clock report, 6 and 15
for the two sign-off runs and 26 for the project's own checks. It gave SIGNOFF PASS at ``rcu_tile`` (27 checks passed) and at
``rcu_top`` (29 passed), and every own check passed except the view-against-flat report, whose table
of traced differences still held the rows of the second pass. That table was written again from
this run's figures (commit 654ab7f, below), and ``make view-vs-flat`` then passed on the same build.

An earlier build of the same scripts, stage by stage through the tile's routing and then by
``make signoff``, gave the same figures at every stage listed here. It ended when the machine was
replaced, before the top's sign-off had finished. Its top run had then failed only ``crossings``, on
the 48 paths from the top's ``scan_in`` ports to the tiles' chain heads in functional mode, which
``signoff/rcu_top.toml`` now lists with its reason (commit dce011a).

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Change and its reason
   * - Tile power grid
     - M5 straps at 2.7 um instead of 5.4 um, as in the top's band. The second pass dropped 0.355%
       against the tile's 0.3% at a clock group buffer midway between straps, whose current ran over
       2.7 um of 18 nm M1 and M2 rail to the nearest via stack.
   * - Tile clock net names
     - The tree's inserted nets get a suffix of their own, since cells and nets were numbered from one
       counter. The closing stage now fails on a net named like a cell instead of renaming it.
   * - Tile views
     - Written in functional mode with the scan inputs' hold kept (their setup cut, as in the flow's
       mode), so that the top repairs hold on its scan paths into the tiles. Setup is taken at the
       views' 100 ps input limit and hold at an ideal edge.
   * - Top views
     - Written by ``make signoff`` at SS, TT and FF; an input bounded by ``set_max_delay`` alone keeps
       the model's own value.
   * - Closing stage
     - After the flavour swaps, hold is read on extracted wires in the flow's mode, which keeps both
       functional and scan paths, and every endpoint under 3 ps gets BUFx2_R cells at the pin of its
       path with the most setup slack, followed by an incremental global and detailed route. A trial
       of the stage on the second pass's routed top (run top-eco-trial) showed that a delay cell on one
       load of a net took 8 to 9 ps of hold from another load of the same net (``a_data[4]`` to
       ``rotation[2]``), so a net whose other loads have less than 10 ps over the target is skipped.
   * - Order of wires and constraints
     - The closing stage, the final report and the view sessions read the constraints after the
       extracted wires. The port budgets count from the mean clock arrival that the timer sees when
       the constraints are read, and these sessions had counted them from an arrival without wires.
   * - make signoff
     - Keeps ``build/flow`` and relies on the content stamps, and writes the top's views.

rcu_tile
========

Placement and the clock tree read the same slack as in the second pass, since the grid is first seen
by the router. Detailed routing took 38 minutes to 0 markers (6,408, 1,090, 773, 77, 3, 3, 0).
The routed tile read -16.8 ps of setup on extracted wires with the constraints read after the wires,
and the closing stage moved 381 cells on 182 paths to SLVT (+7.7 ps). No hold endpoint was under the
3 ps target, so the closing stage inserted nothing and routed nothing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - clock tree
     - +5.0
     - +9.6
     - 612 buffers, 2,722 hold buffers, spread 23.1 ps at SS (216.8 to 239.8 ps, estimated)
   * - global route
     - -0.2
     - +12.0
     - 155 and 37 hold buffers in two rounds, no overflow
   * - detailed route
     - -16.8
     - +7.3
     - extracted, constraints read after the wires; 0 router markers
   * - closing stage
     - +7.7
     - +7.3
     - 381 cells to SLVT, no delay cell

rcu_top
=======

The top was built on the tile's new views, whose scan inputs now carry hold checks. Global routing
ended at +3.1 ps of setup and +12.0 ps of hold in the flow's mode, and detailed routing took 15
minutes to 0 markers (6,721, 852, 724, 18, 1, 1, 0). On extracted wires the top read +16.9 ps of setup and -1.2 ps of hold in
functional mode. The closing stage moved 7 cells to RVT (+1.1 ps), then found 28 endpoints under its
5 ps target in the flow's mode and put one BUFx2_R on a pin of each (reports/8_eco_hold.txt). The
incremental route took 11 minutes to 0 markers (284, 37, 38, 2, 2, 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - clock tree
     - -8.4
     - +11.3
     - 1,556 hold buffers
   * - global route
     - +3.1
     - +12.0
     - 735 and 58 hold buffers in two rounds, no overflow
   * - detailed route
     - +16.9
     - -1.2
     - extracted, func mode; 0 router markers
   * - closing stage
     - +16.9
     - +4.8
     - 7 cells to RVT, 28 delay cells, rerouted to 0 markers; final report, func mode

Sign-off
========

Both runs read the layouts above with the sign-off command's own extraction, at SS, TT and FF in
functional and shift mode. The figures are from ``build/signoff/*/report.json``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - rcu_tile
     - rcu_top
   * - Verdict
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - Setup slack, func SS
     - +7.7 ps
     - +16.9 ps
   * - Hold slack, worst corner
     - +7.3 ps (FF)
     - +4.8 ps (FF)
   * - Static IR drop, VDD and VSS
     - 0.213% and 0.198% (limit 0.3%)
     - 1.466% and 1.614% (limit 2.7%)
   * - Power at TT, workload run
     - 3.854 mW
     - 81.77 mW: SRAMs 39.86, tiles 30.83, the rest 11.08
   * - Utilization after placement
     - 65.4%
     - 69.2%
   * - Die
     - 72.36 x 77.76 um, 5,626.7 um2
     - 319.68 x 245.70 um, 78,545 um2
   * - Router and deck markers
     - 0 and 0
     - 0 and 0
   * - Mutants caught
     - 28 of 30, 20 of 20 in control
     - 28 of 30, 19 of 20 in control

The tile's run names two survivors, 7 (the hold term of lane 0's bank swap enable) and 11 (one bit
of the result value stored in row 9 of the compare store), which had not been written up. The holds
case was extended afterwards (commit b574e20): two more MXFP8 blocks in which every result reaches
the compare stores ahead of its row's sum, and a ``CTRL`` write of 0 during a hold that keeps a
row 0 step in the tiles. Its run kills mutant 11 (``signoff run --only bench,coverage,mutants`` on
the tile: 29 of 30, 20 of 20 in control; on the top: 28 of 30, 19 of 20, bench and coverage PASS at
both levels), and it passes on the routed netlists of this build with the same hold response and
latency. Mutant 7 reaches a changed bank in that case but no port sees it, and row M4 of the design
review gives the argument.

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - flat timing
     - PASS. Both routed netlists from the corner pin on the sign-off parasitics. Setup +7.7, +157.9
       and +227.6 ps and hold +14.5, +12.8 and +4.8 ps in functional mode at SS, TT and FF, and the
       same hold in shift mode. Insertion 484.2, 371.3 and 310.4 ps and skew 76.1, 61.7 and 56.7 ps
       over 27,563 sinks. The 619 engine port registers lie at 409.0 to 460.6, 310.3 to 356.7 and
       254.3 to 300.6 ps, none outside the targets. The farthest tile is ``u_tile3`` at 440.2 um,
       its pin at 243.8 ps and its flops at 422.6 to 449.0 ps at SS.
   * - clock report
     - The top's tree brings every tile pin to 246.3 to 250.5 ps at SS, with the tile's own
       insertion of 198.6 to 221.1 ps behind it (``reports/9_final.skew.txt`` of the top).
   * - IR sum
     - PASS. Tile and top added per rail: 1.679% on VDD and 1.812% on VSS, against 3%.
   * - SLVT share
     - PASS. Tile 1.53% (381 of 24,903 cells), top 0%.
   * - scan shift
     - PASS. All 54 chains shift through the routed netlists.
   * - testbench on the routed netlists
     - PASS. Holds, results and workload: hold response 1 cycle, worst mismatch latency 10 cycles
       with and without holds, 32.000 products per term per cycle.
   * - four-state
     - PASS, 196 cycles.
   * - self-tests
     - PASS. Scan shift, netlist bench and flat timing each fail on their broken copies.
   * - view against flat
     - FAIL on the old table, then PASS on the new one at 654ab7f, on this build.

View against flat
-----------------

The tile's views and flat timing agree within 10 ps on every boundary pin except where the view's
model differs from the layout, and each such difference is now a row of
``scripts/view_vs_flat.traced`` with the range that this run measured.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Pins
     - View minus flat
     - Cause
   * - inputs, setup at SS
     - -4 to -28 ps
     - Setup is taken at the view's 100 ps input limit, while the top drives 8 to 94 ps. The
       difference follows the edge: -26 ps on average at 10 to 20 ps, -7 ps at 80 to 90 ps.
   * - inputs, hold at SS and FF
     - +1.5 to -20 ps
     - Hold is taken at an ideal edge, and the first cell inside the tile is later at the real one:
       -0.3 ps on average at 10 to 20 ps, -18 ps at 80 to 90 ps (SS).
   * - event outputs, hold
     - +22 to +25 ps (SS), +10 to +12 ps (FF)
     - Each clock-to-output arc holds the latest path. On the tile alone at SS, the path from the
       ``cev_valid`` flop's clock pin to the port takes 144.2 ps at the earliest and 168.3 ps at the
       latest with derates, and 151.8 and 160.2 ps without.
   * - event outputs, setup at SS
     - -6 to -10.2 ps
     - Six of 112 pins lie 0.1 to 0.2 ps over the limit, with the view pessimistic. The arc is one
       table over load that the top derates as one cell. The part beyond that model was not isolated.

The views stay as they are for this release, so the top is timed pessimistically at its inputs and
optimistically on hold at the event outputs, where flat timing gives at least 40.9 ps of hold slack
at FF. A view check written as a table over the input edge, and clock-to-output arcs written from
the earliest path for the FF view, are the fixes not made.

What was not run or stays open
==============================

- ``signoff run`` names ``crossings`` from ``scan_in`` to the tiles' chain heads in functional mode
  as listed and not verified. The functional SDC cuts those paths, since ``scan_en`` is 0 there.
- Tile mutant 7 survives, argued in row M4 of the design review, with the top's mutants 6, 22 and
  107 (rows M1 to M3).
- The SRAMs are the kit's abstract ``fakeram_256x64``, so their power and the IR figures near them
  are estimates.
