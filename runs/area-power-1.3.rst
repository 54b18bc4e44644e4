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

Second and third attempts
=========================

Runs release-1.3-a and -b left the tile's power and the top's area and power short of their goals.
The power table of those runs pointed at the clock trees, and the area table at the top's hold
and repair buffers. Each fix below was judged first on the routed databases of runs release-1.3-a
and -b with the sign-off power setting (``report_power`` at TT with the workload's activity on the
sign-off parasitics), or on trial stages, and then built in the release (runs/release-1.3.rst).

Clock leaves (second attempt, both levels)
------------------------------------------

Per cell master, the tile's 416 clock BUFx12f drew 0.80 mW of its 3.77 mW, and the top's 248 drew
3.11 mW of its own 10.6 mW, since the top's registers are ungated. 300 of the tile's and 203 of the
top's were leaves, buffers that drive register clock pins only. A buffer's internal power hardly
follows its load: at the top an unloaded dummy BUFx12f drew 5.9 uW of internal power, a loaded
leaf 6.4 uW. With the
leaves swapped on the routed databases, timing aside:

.. list-table:: Leaf buffers swapped on the routed databases of release-1.3-a (tile) and -b (top)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Leaves as
     - BUFx12f (as built)
     - BUFx8
     - BUFx6f
   * - tile power at TT
     - 3.77 mW
     - 3.65 mW
     - 3.63 mW
   * - top's own power at TT
     - 10.6 mW
     - 9.88 mW
     - 9.76 mW
   * - worst register clock slew, TT / SS
     - 28 / 33 ps (tile), 33 / 38 ps (top)
     - 33 ps (tile), 39 ps (top) at TT
     - 35 / 48 ps (tile), 41 / 52 ps (top)
   * - tile registers' late arrival at SS
     - 211.8 to 235.9 ps
     - \-
     - 214.5 to 236.7 ps

A BUFx4f leaf gave 64 ps (tile) and 67 ps (top) at SS. The flow now sizes each leaf to the
smallest of BUFx4f, BUFx6f, BUFx8 and BUFx12f that keeps its registers within 50 ps of clock slew at
SS on placement estimates, before the branches are balanced (``flow/clock_leaves.tcl``), and leaves
out the tree builder's dummy loads (194 cells, 19.8 um2, in the tile; 185, 30.2 um2 and 0.25 mW at
the top). The earlier trial that let the tree builder choose among smaller buffers (above) left
most leaves at BUFx12f and moved the register power; sizing after the tree moved it by 0.002 mW.

On the tile's tree stage (the dev build at commit 2ed2573's flow, whose stages up to the tree are
equal by MD5 to the release build's) the leaves came out as 287 BUFx4f and 13 BUFx6f, the
registers' late arrivals at SS spread over 219.1 to 244.1 ps (216.7 to 239.6 before), hold repair
took 308 buffers (292), and the estimated power at TT fell from 3.82 to 3.58 mW, the clock network
from 0.914 to 0.667 mW.

The top's clock port (both attempts' view miss)
-----------------------------------------------

The top's first trunk buffer now stands at the clk pin, in the west port strip, where legalizing
keeps it as a port buffer and the floorplan check counts it as the port's buffer (above, The top's
view of scan_out). On the trial top below the floorplan check passed with it among 754 port
buffers, the farthest 1.31 um from its pin; the old check failed there on ``clock_trunk_0`` as a
stranger in the strip. ``u_tile0``'s clock pin came at 241.9 ps at SS against 251.6 ps in
release-1.3-b, since the 80 um wire now hangs on a BUFx16f.

Hold delay cells and sized-down repair buffers (third attempt, top area)
------------------------------------------------------------------------

A trial top (run trial-top-1.3: release-1.3-b's placement on release-1.3-a's tile views, with
this release's tree and repairs, at three threads) gave these figures at the tree and global-route
stages:

.. list-table:: Trial top, cell area (um2) and hold cells
   :header-rows: 1
   :widths: 40 20 20 20

   * - Build
     - Tree stage
     - Global route
     - Hold cells
   * - release-1.3-b as built
     - 3,098.5
     - 3,151.2
     - 770 + 615 BUFx2
   * - clock leaves, no dummy loads, pin buffer
     - 3,010.9 (BUFx2 only: 581 hold buffers)
     - \-
     - \-
   * - the same with HB4xp67 in the tree stage's hold repair
     - 3,010.9
     - \-
     - 288 HB4xp67 + 1 BUFx2
   * - and buffers sized down after the tree's repair
     - 2,996.8
     - 3,038.8
     - 287 HB4xp67 + 342 BUFx2

* The kit's delay cells are barred by the platform with every *xp* cell. Freed for hold repair
  alone, the repair takes HB4xp67 (about 36 ps at FF in 0.102 um2, against 15 ps in 0.073 um2 for
  a BUFx2). Most of the top's hold delay stands ahead of the SRAMs' inputs, whose model asks for
  50 ps of hold: in release-1.3-b, 494 of the 889 hold buffers on logic paths were driven from
  registers of the two tap units (``u_tap_a``, ``u_tap_b``) that write the SRAMs. Freed in the global-route stage too, 24 more HB4xp67 found no site near the
  SRAM inputs and legalizing stopped (DPL-0036), so that stage repairs with BUFx2.
* Repair buffers and inverters with at least 25 ps of setup slack at SS on the smaller cell, and an
  output slew within 80 ps, are sized down after the tree's repair (``flow/downsize.tcl``): 421 of
  1,345 candidates, 14.1 um2. Tried at the start of the global-route stage, the resized cells left
  the parasitics stale and repair stopped with EST-0104, even after the route was estimated again.
  The global-route stage's slew repair then added 145 buffers where release-1.3-b's added 37,
  which takes back part of the gain; the trial's setup at global route read -17.6 ps at one
  endpoint (``b_read_panel``), which detailed routing and the closing stage were left to settle.

Tried and not kept in these attempts
------------------------------------

* ``global_placement -keep_resize_below_overflow 0`` at the top, so that the timing-driven
  placement's repair at 63% overflow is not kept and ``repair_design`` buffers the final placement
  instead: 2,174 repair buffers of 377 um2 against 3,499 of 292 um2, and setup at placement
  -40.5 ps against +0.7 ps, since that repair chose BUFx6f to BUFx24.
* The SRAMs' clock buffers fed from two levels above the nearest ungated leaf rather than one, so
  that the SRAM inputs need less hold delay: the tree stage's hold repair took 96 cells rather than
  289, but the SRAMs' clocks came at 390.4 to 440.6 ps at SS against 437.1 to 479.6 ps for the
  registers, the flat skew
  at the tree stage rose to 89.2 ps against the limit of 100, and setup read -25.9 ps there.
* Every repair buffer and inverter of the routed tile and top at its smallest size, timing aside,
  bounds that gain: 66.9 um2 and 0.03 mW in the tile, 73.4 um2 and 0.1 mW at the top.

Run release-1.3-c, the first clean build
========================================

A fresh clone at commit 8863467 ran ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` with
``build/`` a link to an empty folder, on 15 cores, from 19:10 to 21:30 (run release-1.3-c). The
tile's stages up to global routing are equal by MD5 to those of the dev build of run
tile-leaves-1.3. ``make signoff`` exited with status 2: the tile signed off, the top failed two
checks, and every project check passed. No release was made from it.

.. list-table:: Run release-1.3-c against release 1.2 and the goals
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2
     - release-1.3-c
     - Goal
   * - tile cell area
     - 3,445.97 um2
     - 3,193.78 um2 (-7.3%)
     - at most 3,273
   * - tile power at TT on the workload
     - 3.854 mW
     - 3.525 mW (-8.5%)
     - at most 3.661
   * - tile hold buffers
     - 2,914
     - 323
     - at most 1,457
   * - top cell area
     - 3,193.73 um2
     - 3,035.48 um2 (-4.95%)
     - at most 3,034 (missed)
   * - top power (own cells, tiles, SRAMs)
     - 81.87 mW
     - 77.29 mW (9.22, 28.20, 39.87)
     - at most 79.77
   * - top hold cells
     - 2,129
     - 576 (274 HB4xp67, 302 BUFx2)
     - \-
   * - setup / hold, sign-off
     - tile +7.7 / +7.3 ps, top +7.2 / +5.8 ps
     - tile +5.2 / +6.1 ps, top +15.3 / +5.0 ps
     - at least 0
   * - clock slew at TT
     - tile 27.9 ps, top 31.9 ps
     - tile 38.3 ps, top 35.5 ps
     - at most 60
   * - closing-stage swaps (to SLVT / to RVT)
     - tile 381 / 0, top 0 / 7
     - tile 173 / 4,133, top 22 / 4,426
     - \-

.. list-table:: Power at TT on the workload by group in run release-1.3-c, total (internal, switching) in mW
   :header-rows: 1
   :widths: 22 26 26

   * - Group
     - Tile
     - Top's own cells
   * - clock network
     - 0.663 (0.282, 0.380)
     - 2.398 (0.757, 1.640)
   * - registers
     - 0.870 (0.780, 0.085)
     - 4.212 (4.071, 0.139)
   * - logic
     - 1.896 (0.887, 1.003)
     - 2.205 (0.552, 1.650)
   * - port buffers
     - 0.055 (0.030, 0.025)
     - 0.320 (0.067, 0.253)
   * - hold cells
     - 0.041 (0.026, 0.015)
     - 0.086 (0.035, 0.051)
   * - all, with leakage
     - 3.525 (2.005, 1.507, leakage 0.013)
     - 9.22, with the SRAMs' Liberty power 33.09

The hold cells that ``scripts/hold_buffers.tcl`` follows to the pin they serve were, in the tile,
107 at D pins, 166 between a port and its port buffer's load, 48 at scan inputs and 2 on logic
(323, 23.6 um2); at the top, 205 at D pins, 22 at SRAM or tile pins, 348 on logic (most of it
ahead of the SRAMs' inputs) and 7 at scan inputs (582, 50.4 um2, 274 of them HB4xp67).

* ``signoff run signoff/rcu_tile.toml --record``: SIGNOFF PASS, 27 checks passed.
* ``signoff run signoff/rcu_top.toml --record``: SIGNOFF FAIL, 27 checks passed and two failed.
  ``electrical``: three pins over their slew limit at SS in both modes, ``output698/A`` at
  350.6 ps and ``output679/A`` at 344.9 ps against 320 ps, and the output of the INVx1 that drives
  the first (326.2 ps). Each of the two INVx1_R, placed before the tree, drives 85 um of wire from
  the band's top edge to an output buffer in the north strip; repair had judged those nets inside
  its 20% margin on estimated wires. ``goals``: cell area 3,035.5 um2 against 3,034; the power goal
  passed.
* Flat timing passed: setup +1.9 ps at SS, hold +6.1 ps at FF in both modes; insertion 455.4 ps and
  skew 65.3 ps at SS from the corner pin; the 619 engine port registers at 398.9 to 432.6 ps at
  SS, 300.7 to 328.7 ps at TT and 244.2 to 271.0 ps at FF, none outside 50 ps of the target.
* IR sum passed (VDD 1.556%, VSS 1.632% over both levels); SLVT 0.78% in the tile and 0.10% at
  the top; scan shift through all 54 chains; the netlist bench (hold response 1 cycle, worst
  mismatch latency 10 cycles, 32.0 products per term per cycle); four-state, 196 cycles; the
  self-tests.
* The view check passed at every pin of both levels: the tile's views within -2.11 and +2.80 ps
  and the top's within -1.31 and +2.08 ps. The top's worst ``scan_out`` hold at SS in shift mode
  is +2.08 ps (``scan_out[13]``), where run release-1.3-b read +3.38 ps: the clock buffer at the
  pin removed the top's part of that error.

The tree stage's downsizing kept 430 size steps (14.35 um2 as it counted them), but it read slack
right after each resize, on nets whose wire estimates the resize had dropped. The stage's own
report, on a full estimate, read setup at -61.9 ps (``u_tile4/rst``, ``port_data``), the global
route stage found 135 slew violations and added 137 buffers (24 and 37 in release-1.3-b), and its
setup repair took the paths back to -1.6 ps before detailed routing. Commit 12b73b0 resizes in
batches with a full estimate after each, and adds a slew pass to the closing stage that swaps the
driver of every pin over its limit on the stage's own extraction to SLVT. On this run's final top
that pass swapped the two INVx1 and left no pin over.

Trial top at commit 12b73b0 (run trial-top-1.3-d)
-------------------------------------------------

The top was built again at commit 12b73b0 on a copy of run release-1.3-c's build folder, with
``FLOW_THREADS=12``: make redid the tile's tree and closing stages, which came out equal by MD5 to
release-1.3-c's so that nothing after them ran, and the top from its tree stage on. The sign-off
command then ran on the top (without ``--record``) beside release-1.3-c's tile run, and the
project's own checks on both levels.

* The tree stage's downsizing kept 767 size steps in four passes, 9.61 um2, and the stage ended
  at +1.1 ps of setup on its own estimate (-61.9 ps in release-1.3-c). Global routing found 66
  slew violations and added 75 buffers (135 and 137 in release-1.3-c), and ended at 3,033.21 um2
  with +3.9 ps of setup.
* The closing stage's slew pass swapped the two INVx1 to SLVT (three pins over their limit on its
  own extraction), and its hold pass put 12 delay cells on 12 pins.
* Sign-off: 28 checks passed, ``electrical`` among them; ``goals`` failed on the cell area alone,
  3,034.08 um2 against 3,034 (the power 77.29 mW), and ``record`` failed as it must without
  ``--record``, since the area and power differ from release 1.2's recorded figures. Setup
  +17.5 ps, hold +5.6 ps, clock slew at TT 35.3 ps.
* The 12 delay cells of the closing stage (0.87 um2) took the area over the goal by 0.08 um2: 5%
  below release 1.2's 3,193.73 um2 is 3,034.04 um2.
* The project's own checks all passed on both levels: flat timing (setup +2.2 ps at SS, hold
  +6.1 ps at FF; insertion 461.4 ps and skew 69.8 ps at SS; the 619 engine port registers at 400.5
  to 437.5 ps at SS), the IR sum, the SLVT share (0.78% and 0.13%), scan shift through 54 chains,
  the netlist bench, four-state, the self-tests, and the view check (tile -2.08 to +2.89 ps, top
  -1.30 to +2.70 ps, the top's worst at ``scan_out``).

Fourth attempt: the closing stage's delay cell (run trial-top-1.3-e)
--------------------------------------------------------------------

Run trial-top-1.3-d left the top 0.08 um2 over its area goal after the closing stage's 12 delay
cells, each a BUFx2 in RVT (0.0729 um2). The kit's narrowest delay cell, HB1xp67 in RVT, takes four
sites (0.0583 um2) against the BUFx2's five, and its Liberty gives more delay at FF at every load
of its table: 20.4 ps rising at 1.44 fF and 20 ps of input slew, where the BUFx2 gives 17.1 ps.
Commit 3c4a06f makes it the closing stage's delay cell at both levels, counted at the BUFx2's 8 ps
of hold a cell and at 40 ps of setup at SS (the BUFx2's 22 ps plus the cells' difference at SS, up
to 18 ps at 2.88 fF). The wider HB2xp67 to HB4xp67 were not taken, since the stage places each cell
at the pin that it serves and HB4xp67 had failed legalizing beside the SRAM inputs (above).

The top's closing stage and everything after it ran again at commit 3c4a06f's flow on a copy of
run trial-top-1.3-d's build folder, with ``FLOW_THREADS=12`` (run trial-top-1.3-e); the clone still
held the pending row of the top's area. make redid the tile's closing stage too, since its scripts
had changed, and the tile's closing stage placed no delay cell, so its database and everything
after it stayed as they were.

* The closing stage made the same choices as in run trial-top-1.3-d: 28 cells to SLVT for setup,
  13 to RVT for hold, 4,430 to RVT for power, 2 slew drivers to SLVT, and 12 delay cells on the same
  12 pins, now HB1xp67. Its route ran into DRT-1231 once at the same pin and then ended with 0
  markers.
* The top's cell area after the stage is 3,033.91 um2 against 3,034.08 before (summed over the
  database's cells without fill and taps, the sum that gave 3,034.08 in run trial-top-1.3-d).
* The sign-off command (``-j 3``, without ``--record``): 28 checks passed; ``goals`` failed only
  because nothing failed under the pending row of the cell area, which it asks to remove, with the
  cell area at 3,033.9 um2 and the power at 77.285 mW; ``record`` failed as it must without
  ``--record``. Setup +18.2 ps at SS, hold +5.5 ps.
* The project's own checks were not run on this trial; the release build runs them.

The pending row of the top's area was removed at commit 3c4a06f, and the release build started
from that commit.

What failed in runs release-1.3-a and -b
========================================

The project's own checks ran on release-1.3-a's tile and release-1.3-b's top. Flat timing passed
(setup +3.1 ps at SS, hold +5.4 ps at FF), as did the IR sum, the SLVT share (0.90% in the tile,
0% at the top), the scan shift through all 54 chains, the netlist bench, the four-state check and
the self-tests. The view check failed. The tile's views held within -1.3 and +2.2 ps, but the top's
hold at five ``scan_out`` pins at SS in shift mode came out +3.02 to +3.38 ps optimistic, against
the bound of 3 ps, where release 1.2 read +2.9 ps at its worst. That is the error traced above;
its fix, the clock buffer at the pin, was first built in run release-1.3-c.

The goals of the tile's power and the top's area and power were missed. This was the first of
the attempts on them. Each was listed in ``signoff/pending`` with its figure and cause, as was the
view check's miss, until the build of run release-1.3-c, which met all but the top's area.

``make signoff`` was not run as one target. Commit c2c4acb changed an input of the tile's
placement after the tile had been built, so make would have built the tile again, and the top's
stages from its placement on were run by hand with the stage scripts and the environment of the
make recipes, as were the sign-off runs and ``make own-checks``. The tile was not rebuilt with
c2c4acb's stitch, which removes the buffers that the first stitch frees through the resizer
rather than in the database alone. No release was made from this build.
