=============
Release 1.3
=============

Release 1.3 is GONDOMAR-RCU with its area and power recovered against release 1.2, with the RTL,
the testbench and every locked limit unchanged and the outlines as they were, so the recovered
area shows as lower placed utilization. The measurements and the attempts behind it are in
runs/area-power-1.3.rst; this record gives the release build.

Release 1.3 was made from commit 3c4a06f: one ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12``
from a fresh clone with ``build/`` a link to an empty folder (run release-1.3) exited 0, with
SIGNOFF PASS at both levels and every project check passing, the view check at every pin of both
levels included. Commit f710b8b adds the figures that ``--record`` wrote; at that commit
``signoff run --release`` passed at both levels and ``make handoff`` wrote the hand-off views
(``release-1.3-manifest.tsv``). No flow input changed after 3c4a06f.

Every goal of the release is met in this build: the tile's cell area, power and hold buffers, and
the top's cell area and power. ``signoff/pending`` holds no row.

One clean build before it did not make the release. Run release-1.3-c (commit 8863467) signed off
the tile and failed the top on three pins over their slew limit at SS and on its cell area,
3,035.48 um2 against the goal of 3,034. Two trial tops on copies of its build folder then tried
the fixes: run trial-top-1.3-d (commit 12b73b0: downsizing on full wire estimates and a slew pass
in the closing stage) passed every check but the cell area, 3,034.08 um2, and run trial-top-1.3-e
(commit 3c4a06f: HB1xp67 as the closing stage's delay cell) brought it to 3,033.91 um2
(runs/area-power-1.3.rst).

What changed from 1.2
=====================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Change
   * - Scan chains
     - Stitched again once the tree stands, in clock order: grouped by clock-gate branch, each
       branch's leaves in bins of 5 ps of falling arrival, toured by location, and cut into chains
       of equal length (``flow/scan_order.tcl``). In release 1.2, 2,497 of the tile's 3,045 hops
       crossed branches, and 2,522 of its 2,914 hold buffers stood on scan inputs.
   * - Repair margins
     - Hold repair keeps 8 ps in the tile and 10 ps at the top (12 ps at both before), derived from
       the routed-against-estimated hold of release 1.2 (doc/plan.rst, Repair margins).
   * - Clock leaves
     - Each leaf buffer of a built tree takes the smallest of BUFx4f, BUFx6f, BUFx8 and BUFx12f
       that keeps its registers within 50 ps of clock slew at SS on placement estimates
       (``flow/clock_leaves.tcl``); the tree builder's dummy loads are left out.
   * - Clock port
     - The top's first trunk buffer stands at the clk pin in the west port strip, which the
       legalizer and the floorplan check treat as that port's buffer. It removed the top's own part
       of the view error at ``scan_out`` (runs/area-power-1.3.rst, The top's view of scan_out).
   * - Hold cells
     - The top's tree-stage hold repair may use the kit's delay cells (HB1xp67 to HB4xp67) and
       takes HB4xp67; the global-route stage repairs with BUFx2 as before. The closing stage's
       delay cell at both levels is HB1xp67 in RVT (0.058 um2) in place of BUFx2 (0.073 um2).
   * - Sized-down buffers
     - After the tree's repair the top sizes down repair buffers and inverters that keep 25 ps of
       setup slack at SS and an output slew within 80 ps, in batches of 50 with a full wire
       estimate after each (``flow/downsize.tcl``).
   * - Closing stage
     - LVT cells and flops whose every path keeps 40 ps of setup slack go to RVT, and the cells of
       any path that then falls under 5 ps (tile) or 15 ps (top) go back; the stage stops with an
       error if setup ends under that margin or under its slack before the swaps, whichever is
       lower. A pin over its slew limit on the stage's own extraction gets its driver in SLVT.
   * - Placement
     - A buffer that the stitch frees is removed through the resizer, and an input whose port
       buffer repair took away is buffered again and its net held.
   * - Goals
     - Cell area and power at TT on the workload at most 5% below release 1.2 at each level, as the
       project's own goals in ``signoff/rcu_tile.toml`` and ``signoff/rcu_top.toml``.

How it was built
================

The release build (run release-1.3)
-----------------------------------

A fresh clone at commit 3c4a06f ran ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` with
``build/`` a link to an empty folder, on 15 cores, from 00:15 to 03:24 (run release-1.3). The
sign-off command's top run of trial-top-1.3-e (``-j 3``) shared the machine until 01:34, which
slowed the tile's stages.

* The tile's layout repeats run release-1.3-c's: its final DEF, netlist, LEF and Liberty views
  are equal byte for byte, and so is the image step's picture. Its databases from global routing
  on differ by MD5 while the DEF does not, and the SPEF differs only in its date line.
* The top's stages repeat run trial-top-1.3-e: the logs of the tree and global-route stages equal
  run trial-top-1.3-d's but for run times and paths, and the final DEF and netlist equal
  trial-top-1.3-e's byte for byte.
* Tile: 308 hold buffers after the tree (196 endpoints), 7 and 8 at global route; the closing
  stage swapped 173 cells to SLVT for setup and 4,133 to RVT for power (6,095 tried, 1,962 back)
  and found no hold endpoint under its 3 ps.
* Top: 277 hold cells after the tree (438 endpoints), 282 and 17 at global route; downsizing kept
  767 size steps (9.61 um2). The closing stage swapped 28 cells to SLVT for setup and 2 slew
  drivers to SLVT, 13 to RVT for hold and 4,430 to RVT for power (4,809 tried, 379 back), and put
  12 HB1xp67 on 12 hold endpoints under 5 ps; its route met DRT-1231 once, rerouted that net, and
  ended with 0 markers.
* The floorplan check passed on the placed and on the final top.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``signoff run signoff/rcu_tile.toml --record``
     - SIGNOFF PASS, 27 checks passed: setup +5.2 ps at SS, hold +6.1 ps at FF, clock slew at TT
       38.3 ps (limit 60), cell area 3,193.78 um2, power 3.525 mW
   * - ``signoff run signoff/rcu_top.toml --record``
     - SIGNOFF PASS, 29 checks passed: setup +18.2 ps at SS, hold +5.5 ps at FF, clock slew at TT
       35.4 ps, port skew 21.4 ps at SS, cell area 3,033.91 um2, power 77.29 mW; DRC 0, LVS and
       equivalence pass
   * - flat timing
     - FLAT TIMING PASS: setup +5.2 ps at SS, hold +6.1 ps at FF, in both modes; 461.4 ps
       insertion and 69.8 ps skew at SS (354.0 and 59.3 ps at TT, 292.2 and 52.9 ps at FF); 619
       engine port registers within 50 ps of their target at each corner (400.6 to 437.4 ps at
       SS, 301.9 to 333.0 at TT, 244.8 to 275.2 at FF)
   * - IR sum, SLVT share, scan shift
     - PASS: VDD 1.556% and VSS 1.632% summed over both levels; SLVT 0.782% (tile) and 0.132%
       (top); 54 chains shift through the routed netlists
   * - testbench on the routed netlists, four-state
     - PASS: holds, results and workload (hold response 1 cycle, worst mismatch latency 10 cycles,
       32.000 products per term per cycle); four-state, 196 cycles with no unknown control output
   * - self-tests
     - PASS: scan shift, the netlist bench and flat timing each fail on their broken copies
   * - view against flat
     - VIEW VS FLAT PASS: every pin check of both levels inside the bound at SS, TT and FF in both
       modes, the tile within -2.08 and +2.90 ps and the top within -1.30 and +2.70 ps; its
       self-test, views shifted by 20 ps, fails at both levels as it must
   * - ``make signoff``
     - exit status 0

The release runs
----------------

Commit f710b8b adds the figures that ``--record`` wrote to ``runs/signoff.csv`` and changes no input
of a flow stage. On the same build, in a clone at that commit, the sign-off command ran once more
at each level with ``--release``, side by side at ``-j 6`` each and each into a folder of its own,
from 03:05 to 03:42 (the tile's run ended at 03:15), while the project checks of the build were
still running until 03:24; ``make handoff`` then wrote the hand-off views (03:45 to 03:51).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``signoff run signoff/rcu_tile.toml --release``
     - SIGNOFF PASS, 28 checks passed; mutants 29 of 30 and 20 of 20 in control; every recorded
       figure measured again within its tolerance (``record`` 17 of 17)
   * - ``signoff run signoff/rcu_top.toml --release``
     - SIGNOFF PASS, 30 checks passed; mutants 28 of 30 and 19 of 20 in control; every recorded
       figure measured again within its tolerance (``record`` 18 of 18)
   * - ``make handoff``
     - HANDOFF PASS, 41 files from a clean tree at f710b8b (``release-1.3-manifest.tsv``). Against
       release 1.2's manifest, only the top's LEF has the same SHA-256; every other file differs

Figures against 1.2
===================

From the sign-off runs of release 1.2 (``runs/signoff.csv`` at its release) and of release 1.3 (run
release-1.3), the flow's logs, and ``scripts/hold_buffers.tcl`` and ``scripts/area_power.py`` on
both final databases with the sign-off command's FF parasitics and TT power table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2
     - Release 1.3
     - Goal
   * - tile cell area
     - 3,445.97 um2
     - 3,193.78 um2 (-7.3%)
     - at most 3,273: met
   * - tile power at TT on the workload
     - 3.854 mW
     - 3.525 mW (-8.5%)
     - at most 3.661: met
   * - tile hold buffers
     - 2,914
     - 323 (23.6 um2)
     - at most 1,457: met
   * - top cell area
     - 3,193.73 um2
     - 3,033.91 um2 (-5.0%)
     - at most 3,034: met
   * - top power (own cells, tiles, SRAMs)
     - 81.87 mW (11.16, 30.83, 39.87)
     - 77.29 mW (9.21, 28.20, 39.87)
     - at most 79.77: met
   * - top hold cells
     - 2,129
     - 588 (274 HB4xp67, 302 BUFx2, 12 HB1xp67; 50.7 um2)
     - \-
   * - setup / hold at sign-off
     - tile +7.7 / +7.3 ps, top +7.2 / +5.8 ps
     - tile +5.2 / +6.1 ps, top +18.2 / +5.5 ps
     - at least 0
   * - flat setup / hold
     - +6.7 / +6.5 ps
     - +5.2 / +6.1 ps
     - at least 0
   * - clock slew at TT
     - tile 27.9 ps, top 31.9 ps
     - tile 38.3 ps, top 35.4 ps
     - at most 60
   * - flat insertion / skew at SS
     - 483.1 / 61.8 ps
     - 461.4 / 69.8 ps
     - at most 600 / 100
   * - wire length
     - tile 129,088 um, top 361,518 um
     - tile 134,211 um, top 360,296 um
     - \-
   * - placed utilization (sign-off)
     - tile 65.4%
     - tile 60.6%, top 69.9% with the macros
     - \-
   * - SLVT share
     - tile 1.53%, top 0.00%
     - tile 0.78%, top 0.13%
     - at most 35%

The top's power in 1.2 splits as 35.04 mW in its own table (own cells 11.16, the SRAMs' Liberty
power 23.87), the SRAMs' 16.0 mW of configured power beside it and 8 x 3.854 mW for the tiles; in
1.3 as 33.09 mW (own cells 9.21, SRAMs 23.87), 16.0 mW and 8 x 3.525 mW. The goal's 79.77 mW is 5% off
the 41.97 mW of the top's own cells and the tiles, with the SRAMs' 39.9 mW unchanged.

Hold buffers
------------

Each hold buffer is followed through buffers to the pin that it serves (``scripts/hold_buffers.tcl``
on the final database):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pin served
     - Tile, release 1.3
     - Top, release 1.3
   * - scan input
     - 48 (3.50 um2)
     - 8 (0.76 um2)
   * - D pin
     - 107 (7.80 um2)
     - 204 (16.22 um2)
   * - SRAM or tile pin
     - \-
     - 22 (1.79 um2)
   * - between a port and its port buffer's load
     - 166 (12.10 um2)
     - 0
   * - logic (most of it ahead of the SRAMs' inputs at the top)
     - 2 (0.15 um2)
     - 354 (31.92 um2)
   * - all
     - 323 (23.55 um2)
     - 588 (50.68 um2)

In release 1.2 the tile carried 2,914 hold buffers, 2,368 of them driving a scan input directly
(runs/area-power-1.3.rst, Where the hold buffers were). Of the tile's 48 at scan inputs, 33 serve a
hop whose capture clock arrives later than its launch.

Power by group
--------------

Power at TT on the workload activity from the sign-off command's power table, summed by group
(``scripts/area_power.py``), total (internal, switching) in mW; leakage is 0.013 mW in the tile and
1.036 mW in the top's table, almost all of it the SRAMs'.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Group
     - Tile, 1.2
     - Tile, 1.3
     - Top's own, 1.2
     - Top's own, 1.3
   * - clock network
     - 0.908
     - 0.663 (0.282, 0.380)
     - 3.972
     - 2.396 (0.757, 1.638)
   * - registers
     - 0.893
     - 0.870 (0.780, 0.085)
     - 4.356
     - 4.216 (4.070, 0.145)
   * - logic
     - 1.914
     - 1.896 (0.887, 1.003)
     - 2.184
     - 2.198 (0.547, 1.649)
   * - port buffers
     - 0.055
     - 0.055 (0.030, 0.025)
     - 0.309
     - 0.316 (0.067, 0.249)
   * - hold buffers
     - 0.083
     - 0.041 (0.026, 0.015)
     - 0.343
     - 0.088 (0.035, 0.053)
   * - SRAMs (Liberty)
     - \-
     - \-
     - 23.873
     - 23.872 (22.819, 0.022)
   * - all, with leakage
     - 3.854
     - 3.525 (2.005, 1.507)
     - 35.037
     - 33.087 (28.295, 3.756)

Most of the recovered power is in the clock trees, whose leaves are sized to their load without
dummy loads, and in the hold buffers.

Threshold swaps of the closing stage
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Swap (``flow/eco.tcl``)
     - Tile
     - Top
   * - to SLVT on setup paths under 5 ps
     - 173 (70 endpoints)
     - 28 (4 endpoints)
   * - to SLVT, drivers of pins over their slew limit
     - 0
     - 2 (3 pins)
   * - LVT to RVT on hold paths under 3 ps
     - 0
     - 13
   * - LVT to RVT with 40 ps of setup slack, kept
     - 4,133 of 6,095
     - 4,430 of 4,809
   * - SLVT share of the final netlist (``make slvt-final``)
     - 0.782%
     - 0.132%

Views
=====

The view check of release 1.3 (run release-1.3), on its layouts and the sign-off command's SPEF,
passed: every pin check of both levels lies inside the bound at SS, TT and FF in both modes, the
tile within -2.08 and +2.90 ps and the top within -1.30 and +2.70 ps. The top's worst check is
still the hold of ``scan_out`` at SS in shift mode, now +2.70 ps at ``scan_out[13]`` (+2.9 ps in
1.2), since the clock buffer at the top's clk pin removed the top's own part of that error. The
tile's worst is the hold of ``cev_overrun[2]`` at SS, +2.90 ps against the bound of 3 ps. Each view
is written in a session with one corner loaded (``flow/abstract.tcl``).

Contents
========

``make handoff`` writes the hand-off views into ``build/handoff/`` (doc/integration.rst, Hand-off
views). They are not committed. ``release-1.3-manifest.tsv`` beside this record is the manifest
that the release build gave, generated by ``scripts/handoff.sh``, with the SHA-256 of every file.
Its commit column names the checkout that wrote the views, since the build results carry no commit
of their own.

``rcu_top_routed.png`` and ``rcu_tile_routed.png`` are the image step's pictures of the release
build, scaled down; the tile's equals run release-1.3-c's before scaling.

What the release does not contain
=================================

The SRAMs are the kit's abstract ``fakeram_256x64``, so the top's GDS holds them as empty cells and
their power and IR figures are estimates. The closing stage relaxes the clock roots' rule to the
kit's spacing on M1 to M3 (runs/release-1.2.rst). The top's slew miss of run release-1.3-c is
mended in the closing stage by SLVT swaps on two long nets, below its cause, which was not traced:
repair judged those nets inside its 20% margin on estimated wires, and extraction read them 37%
over that target. The tile keeps 166 hold buffers between an input port and its port buffer's load,
which the floorplan check accepts. Flat setup at SS is +5.2 ps. doc/integration.rst names what was
not checked.
