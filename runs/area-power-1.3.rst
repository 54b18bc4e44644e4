==========================================
Area and power recovery for release 1.3
==========================================

Release 1.2 carried 2,914 hold buffers in the tile (11.7% of its placed cells) and 2,129 at the
top. The routed layouts of release 1.2 were measured first (run area-power-1.3), and one build of
both levels then took the fixes that the measurement pointed to (runs release-1.3-a and -b). The
measurement scripts are ``scripts/hold_buffers.tcl``, ``scripts/hold_stages.tcl`` with
``scripts/hold_stages.py``, and ``scripts/area_power.py``. Each was seen to fail on a missing
database, parasitics file or table.

Where the hold buffers were
===========================

``hold_buffers.tcl`` follows each buffer to the pin that it finally serves, and for a direct
register hop compares the clock branches of the launching and capturing flop, with their clock
arrivals at FF on the sign-off parasitics.

.. list-table:: Hold buffers by the pin served, count (area in um2)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Pin served
     - Tile, release 1.2
     - Tile, release-1.3-a
     - Top, release 1.2
     - Top, release-1.3-b
   * - scan input
     - 2,522 (183.9)
     - 48 (3.5)
     - 615 (44.8)
     - 25 (1.8)
   * - D pin
     - 122 (8.9)
     - 106 (7.7)
     - 371 (27.0)
     - 300 (21.9)
   * - port buffer (tile inputs)
     - 208 (15.2)
     - 180 (13.1)
     - 0
     - 0
   * - SRAM or tile pin
     - 0
     - 0
     - 175 (12.8)
     - 172 (12.5)
   * - logic (INVx1 in the tile; INVx2, AO21x1 and others at the top)
     - 62 (4.5)
     - 12 (0.9)
     - 968 (70.6)
     - 889 (64.8)
   * - all
     - 2,914 (212.4)
     - 346 (25.2)
     - 2,129 (155.2)
     - 1,386 (101.0)

In the tile, 2,533 buffers sat on register hops between two flops of different clock-gate
branches, and none on a hop within one leaf. A shift hop inside one leaf had 16.5 ps of hold at
FF with no buffer. Between branches the timer keeps most of the derated clock path as skew, since
the two flops share only the root, and the chains crossed branches at 2,497 of 3,045 hops because
they were stitched by location alone. The capture clock was the later one at 1,392 of those hops,
by up to 17 ps. The buffers stood a median 1.2 um from the flop that drove them.

At the top, 1,477 of the buffers were on paths through logic and 608 were driven from a port
buffer, 571 of them more than 50 um from it, at the far end of a north port's wire. None of the
buffers at either level served a clock-gate enable.

Repair estimates against routed hold
====================================

``hold_stages.tcl`` times every endpoint on each stage's database with the flow's constraints,
the tree stage on placement estimates, the global-route stage on a global route redone in the
session, the routed stage on the flow's own extraction and the final layout on the sign-off
parasitics. ``doc/plan.rst`` (Repair margins) gives the distributions and derives the margins from
them. Two caveats hold. The redone global route of the top gave -5.0 ps of hold where the stage's
own report gave +10.3, since the stage ended on incremental routes, so the top's figures are the
weaker. The tile's routed setup was up to 27.7 ps worse than at global route at its 200 worst
endpoints, and the closing stage's SLVT swaps took that back. On the tile of run release-1.3-a,
with a tenth of the hold buffers, the routed hold lost at most 6.1 ps against global routing at
the 3,318 endpoints near the worst (1st percentile 2.9 ps), and the closing stage found no
endpoint under its 3 ps target.

Power by group
==============

``area_power.py`` sums the sign-off power table (TT, workload activity) by group. The top's table
holds its own cells and the SRAMs, and the sign-off total adds 8 x 3.854 mW for the tiles and
8 x 2.0 mW that the configuration gives each SRAM beside its Liberty power.

.. list-table:: Power at TT on the workload, release 1.2 (mW)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Group
     - Tile internal
     - Tile switching
     - Tile total
     - Top internal
     - Top switching
     - Top total
   * - clock network
     - 0.465
     - 0.440
     - 0.908
     - 1.944
     - 2.027
     - 3.972
   * - registers
     - 0.802
     - 0.083
     - 0.893
     - 4.208
     - 0.140
     - 4.356
   * - logic
     - 0.897
     - 1.005
     - 1.914
     - 0.561
     - 1.620
     - 2.184
   * - port buffers
     - 0.035
     - 0.020
     - 0.055
     - 0.071
     - 0.236
     - 0.309
   * - hold buffers
     - 0.051
     - 0.032
     - 0.083
     - 0.154
     - 0.189
     - 0.343
   * - SRAMs (Liberty)
     - \-
     - \-
     - \-
     - 22.819
     - 0.023
     - 23.873
   * - all
     - 2.249
     - 1.580
     - 3.854
     - 29.758
     - 4.234
     - 35.037

.. list-table:: Power at TT on the workload after the fixes, total (internal, switching) in mW
   :header-rows: 1
   :widths: 22 26 26

   * - Group
     - Tile, release-1.3-a
     - Top, release-1.3-b
   * - clock network
     - 0.907 (0.465, 0.439)
     - 3.965 (1.931, 2.032)
   * - registers
     - 0.872 (0.782, 0.085)
     - 4.247 (4.100, 0.145)
   * - logic
     - 1.898 (0.887, 1.003)
     - 2.143 (0.564, 1.577)
   * - port buffers
     - 0.051 (0.030, 0.021)
     - 0.304 (0.067, 0.237)
   * - hold buffers
     - 0.043 (0.027, 0.016)
     - 0.297 (0.119, 0.179)
   * - SRAMs (Liberty)
     - \-
     - 23.873 (22.819, 0.023)
   * - all, with leakage
     - 3.771 (2.191, 1.564, leakage 0.016)
     - 34.829 (29.600, 4.192, leakage 1.037)

Leakage is 0.024 mW in the tile and 1.05 mW at the top, almost all of it the SRAMs', so threshold
swaps save little at TT. The hold buffers draw 2.2% of the tile's power. The tile's clock network
draws a quarter, most of it in the trees of the ungated and always-enabled branches: the control
branch's tree of 25 BUFx12f drew 0.27 mW for 135 registers, against 0.12 mW for the 259 registers
of the lane branch, whose tree the builder clustered.

Fixes
=====

* The chains are stitched again once the tree stands (``flow/scan_order.tcl``). The flops of a
  level's chains are grouped by clock-gate branch, the branches are taken along the scan edge,
  each branch's leaves follow in bins of 5 ps of falling arrival, toured by location, and the
  sequence is cut into chains of equal length. The tile's chains now cross branches 75 times.
* Hold repair keeps 8 ps in the tile and 10 ps at the top (``doc/plan.rst``, Repair margins), in
  place of 12 ps at both.
* The closing stage swaps LVT cells and flops whose every path keeps 40 ps of setup slack to RVT,
  and swaps back the cells of any path that then falls under 5 ps in the tile or 15 ps at the top.
  It stops with an error if setup then ends below that margin or below its slack before the
  swaps, whichever is lower. On a copy without the swap-back it stopped at -118.4 ps on release
  1.2's routed tile, and the stage itself passed there with 3,840 cells in RVT.
* Placement removes the buffers that a stitch leaves driving nothing through the resizer, and
  buffers an input again where repair took its port buffer away. Both were met when the top was
  placed on the new tile views: the first as a crash of repair_design, the second as a port
  (``res_valid``) with two cells on its net.

Run release-1.3-a
=================

The tile was built from placement to GDS with the flow of commit b0b192b, and signed off. The
top was built on the tile's new views with the flow of commit c2c4acb, whose placement fixes came
after the tile had been placed. FLOW_THREADS was 12.

Flat timing then failed at SS in functional mode, at -3.1 ps on ``u_result_fold.port_data[66]`` and
two more registers fed from ``res_valid``. The closing stage's RVT swaps had left those paths 5 ps
at the top's own constraints, and flat timing reads them 8.1 ps lower, since it counts the port
budgets from the register nearest the mean clock arrival over the registers of both levels, where
the top's own session counts them over the top's registers. Four cells of the failing path were
among the swaps. Commit 01177de makes the top's swaps keep 15 ps, and run release-1.3-b redid the
top's closing stage on release-1.3-a's routed top with it, then the top's sign-off and the project's
own checks. The swaps then kept 4,340 cells in RVT rather than 4,416, for 0.002 mW, and the top's
setup slack rose from +5.8 to +15.8 ps.

.. list-table:: rcu_tile, release 1.2 against run release-1.3-a
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - release-1.3-a
     - Goal
   * - hold buffers (tree, global route, closing stage)
     - 2,914 (2,722, 192, 0)
     - 346 (292, 54, 0)
     - at most 1,457
   * - hold buffer area
     - 212.4 um2
     - 25.2 um2
     - \-
   * - cell area (sign-off)
     - 3,445.97 um2
     - 3,259.14 um2
     - at most 3,273
   * - power at TT on the workload
     - 3.854 mW
     - 3.771 mW
     - at most 3.661
   * - setup / hold slack (sign-off)
     - +7.7 / +7.3 ps
     - +5.3 / +5.4 ps
     - at least 0
   * - SLVT / RVT swaps in the closing stage
     - 381 / 0
     - 201 / 4,004
     - \-
   * - wire length
     - 129.1 mm
     - 134.0 mm
     - \-

.. list-table:: rcu_top, release 1.2 against run release-1.3-b
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - release-1.3-b
     - Goal
   * - hold buffers (tree, global route, closing stage)
     - 2,129 (1,318, 799, 12)
     - 1,386 (770, 615, 1)
     - \-
   * - cell area (sign-off)
     - 3,193.73 um2
     - 3,151.25 um2
     - at most 3,034
   * - power at TT on the workload
     - 81.87 mW
     - 81.00 mW
     - at most 79.77
   * - of it the top's own cells / the eight tiles / the SRAMs
     - 11.16 / 30.83 / 39.87 mW
     - 10.96 / 30.17 / 39.87 mW
     - \-
   * - setup / hold slack (sign-off)
     - +7.2 / +5.8 ps
     - +15.8 / +4.3 ps
     - at least 0
   * - SLVT / RVT swaps in the closing stage
     - 0 / 7
     - 0 / 4,348 (2,815 flops)
     - \-
   * - wire length
     - 361.5 mm
     - 363.8 mm
     - \-

The tile's sign-off run passed every check but two: ``goals`` on the power (3.771 mW against
3.661) and ``record``, whose recorded figures are still release 1.2's. The tile's power fell by
2.2%. Its registers drew 0.021 mW less, since 1,465 of the 3,051 flops went to RVT, and its hold
buffers 0.040 mW less. Its wire grew by 3.8%, since a chain now runs through a branch's leaves
rather than along the edge. The top's run passed every check but ``goals``, on the cell area
(3,151.25 um2 against 3,034) and the power (81.00 mW against 79.77), and ``levels``, which fails
while the tile's own run fails. The top lost 743 hold buffers, 42.5 um2 of cell area and 0.87 mW,
0.66 mW of it in the eight tiles.

Tried and not kept
==================

Each was built to the tree stage on the tile and judged on its power estimate at TT with the
workload's activity (``report_power`` on placement parasitics).

* A gate of at most 40 registers within 30 um driving them through one BUFx6f in place of a
  tree. 25 gates qualified; the faster branches took 57 more delay buffers ahead of their gates,
  and clock power rose from 0.914 to 0.956 mW.
* Branches of 60 to 200 registers on two levels of BUFx12f, leaves for 20 registers each. Those
  branches came 43 ps later than the rest, the balance added 86 delay buffers, and clock power
  rose to 0.96 mW.
* The tree builder with BUFx4, BUFx6f, BUFx8 and BUFx12f to choose from: clock power fell by
  0.045 mW and register power rose by 0.020 mW, as the slower leaves' slew reached the flops.
* ``-sink_buffer_max_cap_derate 0.03`` and ``-sink_clustering_size 16`` changed nothing: the
  control branch stayed an H-tree of three levels with a stop at 15 sinks.
* ``repair_timing -recover_power 100`` at global route resized 4,323 cells, almost all by flavour
  at equal area, took 25 minutes and left -10.1 ps of setup. Its estimated gain (0.06 mW) is what
  the closing stage's swaps reach on extracted wires.
* Swapping every LVT cell of the routed release 1.2 tile to RVT, timing aside, bounds what
  flavour can give: 3.854 to 3.71 mW (flops alone 3.80, clock alone 3.81, logic alone 3.81).
* Signal wires estimated on M6 at the top's placement: repair still put 1,983 buffers on the
  long nets, against 2,162, since their slew limit is the tile pins' 100 ps.

The top's view of scan_out
==========================

In release 1.2 the top's view read 2.9 ps more hold than flat timing at ``scan_out[40]`` (chain 4 of
``u_tile6``) at SS in shift mode. The same path was reported three ways on release 1.2's sign-off
netlists and parasitics, with the view check's own session set-up (``scripts/view_vs_flat.tcl``,
its setup and context constraints unchanged):

.. code-block:: text

   flat netlists       clk (in) 11.764  flop to output733/Y        arrival 762.191  slack 310.191
   top, tile as view   clk (in) 11.764  u_tile6/scan_out[4] +344.3  arrival 763.241  slack 311.241
   top as view         clk (in)  6.389  u_block/scan_out[40] +758.7 arrival 765.088  slack 313.088

The tile's view accounts for 1.05 ps and the top's for 1.85 ps. The top's part is the clock port's
net. The pin stands at the die's southwest corner and its net runs up the west edge to
``clock_trunk_0`` in the band, 8.2 fF with the buffer's input. In flat timing the context's driving
cell drives that RC net, and its delay to the trunk is 11.76 ps. The view writes the net into its
clock-to-output arc, driven by an ideal ramp, and gives the clock pin the net's whole capacitance,
so the reader's driving cell sees 8.2 fF lumped (6.39 ps) and the arc adds the wire's own delay
again (7.22 ps more than the path from the pin). The two count the wire's delay once too often and
its resistive shielding not at all, 1.85 ps in all. The fix at the cause is a clock buffer at the
pin, which leaves the port a stub and puts the wire behind a driver that the view holds. It was not
made in this build, because it moves the top's insertion, which the engine's port registers must
keep within 50 ps of their target.

What failed and what was not run
================================

The project's own checks ran on release-1.3-a's tile and release-1.3-b's top. Flat timing passed
(setup +3.1 ps at SS, hold +5.4 ps at FF), as did the IR sum, the SLVT share (0.90% in the tile,
0% at the top), the scan shift through all 54 chains, the netlist bench, the four-state check and
the self-tests. The view check failed. The tile's views held within -1.3 and +2.2 ps, but the top's
hold at five ``scan_out`` pins at SS in shift mode came out +3.02 to +3.38 ps optimistic, against
the bound of 3 ps, where release 1.2 read +2.9 ps at its worst. That is the error traced above,
whose fix is not yet built.

The goals of the tile's power and the top's area and power were missed. This was the first of
the attempts on them. Each stands in ``signoff/pending`` with its figure and cause, as does the
view check's miss.

``make signoff`` was not run as one target. Commit c2c4acb changed an input of the tile's
placement after the tile had been built, so make would have built the tile again, and the top's
stages from its placement on were run by hand with the stage scripts and the environment of the
make recipes, as were the sign-off runs and ``make own-checks``. The tile was not rebuilt with
c2c4acb's stitch, which removes the buffers that the first stitch frees through the resizer
rather than in the database alone. No release was made from this build, and the committed layout
pictures are still release 1.2's.
