====
Runs
====

Every run that decided something, with the figures its own reports gave. Timing is at the SS corner
(0.63 V, 100 C) with 5% derates early and late on cells and nets, 28 ps setup and 8 ps hold
uncertainty, scan flops and the RTL's clock gates in place. Until the clock tree is built, clocks are
ideal and hold is read at FF without hold repair. Overflow is that of global routing and DRC is the
router's count. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 9 8 9 9 7 10 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile-synth-slvt
     - rcu_tile
     - synthesis
     - +306 (no wires)
     - 0
     - \-
     - \-
     - \-
     - 2,845
     - ``tile-synthesis.rst``
   * - tile-synth-lvt
     - rcu_tile
     - synthesis
     - +177 (no wires)
     - 0
     - \-
     - \-
     - \-
     - 2,829
     - ``tile-synthesis.rst``
   * - tile-place-case
     - rcu_tile
     - placement
     - +47.9
     - 0
     - +8.9
     - \-
     - \-
     - \-
     - ``tile-scan-enable.rst``
   * - tile-place-budget
     - rcu_tile
     - placement
     - +29.8
     - 0
     - \-
     - \-
     - \-
     - \-
     - ``tile-scan-enable.rst``
   * - tile-place
     - rcu_tile
     - placement
     - +9.7
     - 0
     - +10.0
     - \-
     - \-
     - 3,097
     - ``tile-placement.rst``
   * - tile-supply-pins
     - rcu_tile
     - placement (check)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``tile-supply-pins.rst``
   * - tile-cts
     - rcu_tile
     - clock tree
     - +4.5
     - 0
     - +10.6
     - \-
     - \-
     - 3,429
     - ``tile-clock-tree.rst``
   * - tile-groute
     - rcu_tile
     - global route
     - -3.5
     - -6.7
     - +7.8
     - 0
     - \-
     - \-
     - ``tile-routing.rst``
   * - top-place
     - rcu_top
     - placement
     - +0.7
     - 0
     - -11.0
     - \-
     - \-
     - 2,815 (top cells)
     - ``top-placement.rst``
   * - top-cts-stock
     - rcu_top
     - clock tree (stopped)
     - -434
     - \-
     - -670
     - \-
     - \-
     - \-
     - ``top-clock-tree.rst``
   * - top-cts-own
     - rcu_top
     - clock tree
     - -23.2
     - \-
     - +6.0
     - \-
     - \-
     - \-
     - ``top-clock-tree.rst``
   * - tile-route-3
     - rcu_tile
     - detailed route
     - -7.0
     - -76.3
     - +8.3
     - 0
     - 0
     - 3,461
     - ``tile-routing.rst``
   * - tile-close
     - rcu_tile
     - closing stage
     - +17.0
     - 0
     - +7.9
     - \-
     - 0
     - 3,461
     - ``tile-routing.rst``
   * - tile-eco-ports
     - rcu_tile
     - port buffers and incremental route (stopped)
     - \-
     - \-
     - \-
     - \-
     - about 300
     - \-
     - ``tile-routing.rst``
   * - tile-signoff-config
     - rcu_tile
     - sign-off (configuration gaps)
     - +17.0 (sign-off)
     - 0
     - +9.3
     - \-
     - 26 (M1 area)
     - 3,461
     - ``signoff-first.rst``
   * - tile-signoff
     - rcu_tile
     - sign-off
     - +17.0 (sign-off)
     - 0
     - +9.3
     - \-
     - 26 (M1 area)
     - 3,461
     - ``signoff-first.rst``
   * - top-cts-balanced
     - rcu_top
     - clock tree
     - +1.5
     - 0
     - +8.2
     - \-
     - \-
     - 53,666 (with macros)
     - ``top-clock-tree.rst``
   * - top-groute
     - rcu_top
     - global route
     - +6.3
     - 0
     - -10.2
     - 0
     - \-
     - 53,719 (with macros)
     - ``top-routing.rst``
   * - top-route
     - rcu_top
     - detailed route and closing
     - +13.6
     - 0
     - -12.4
     - 0
     - 0
     - 53,708 (with macros)
     - ``top-routing.rst``
   * - top-signoff
     - rcu_top
     - sign-off
     - see record
     - \-
     - -12.2
     - \-
     - 48 (M1 area)
     - \-
     - ``signoff-first.rst``
   * - tile-place-2
     - rcu_tile
     - placement
     - +4.2
     - 0
     - \-
     - \-
     - \-
     - \-
     - ``closure-second-pass.rst``
   * - tile-cts-gates
     - rcu_tile
     - clock tree
     - +5.0
     - 0
     - +9.6
     - \-
     - \-
     - \-
     - ``tile-clock-tree.rst``
   * - tile-groute-2
     - rcu_tile
     - global route
     - -1.5
     - -1.5
     - +12.1
     - 0
     - \-
     - \-
     - ``closure-second-pass.rst``
   * - tile-route-2
     - rcu_tile
     - detailed route and closing
     - +5.7
     - 0
     - +5.2
     - 0
     - 0
     - 3,472
     - ``closure-second-pass.rst``
   * - tile-signoff-2
     - rcu_tile
     - sign-off
     - +5.0
     - \-
     - +5.2
     - \-
     - 0
     - 3,447
     - ``closure-second-pass.rst`` (open: IR 0.355%)
   * - tile-ir-mesh
     - rcu_tile
     - grid estimate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``closure-second-pass.rst`` (stopped, ORD-2008)
   * - top-place-2
     - rcu_top
     - placement
     - +0.7
     - 0
     - \-
     - \-
     - \-
     - \-
     - ``closure-second-pass.rst``
   * - top-cts-2
     - rcu_top
     - clock tree
     - +5.9
     - 0
     - +9.7
     - \-
     - \-
     - \-
     - ``closure-second-pass.rst``
   * - top-groute-2
     - rcu_top
     - global route
     - -4.2
     - -9.0
     - +12.0
     - 0
     - \-
     - 53,933 (with macros)
     - ``closure-second-pass.rst``
   * - top-route-2
     - rcu_top
     - detailed route and closing
     - +26.0
     - 0
     - -0.05
     - 0
     - 0
     - 53,933 (with macros)
     - ``closure-second-pass.rst``
   * - tile-signoff-2a
     - rcu_tile
     - sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``closure-second-pass.rst`` (stopped: netlist unreadable, a net named as a cell)
   * - tile-signoff-2b
     - rcu_tile
     - sign-off
     - +5.0
     - \-
     - +5.2
     - \-
     - 0
     - 3,447
     - ``closure-second-pass.rst`` (fail: IR, and three old pending rows that matched nothing, then removed)
   * - top-eco-capture-clock
     - rcu_top
     - closing stage
     - +26.0
     - 0
     - +0.19 (flow)
     - \-
     - \-
     - \-
     - ``closure-second-pass.rst`` (gained 0.24 ps, not kept)
   * - top-signoff-2
     - rcu_top
     - sign-off
     - +25.9
     - \-
     - -0.9 func, -4.5 shift
     - \-
     - 0
     - 3,216 (logic)
     - ``closure-second-pass.rst`` (fail: hold, levels, stale pending rows)
   * - flat-timing-2
     - both
     - flat timing
     - +5.0
     - 0
     - +4.5 func, -10.2 shift
     - \-
     - \-
     - \-
     - ``closure-second-pass.rst``
   * - view-vs-flat-2
     - both
     - view against flat
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``closure-second-pass.rst`` (pass, with traced input-edge rows)
   * - top-eco-trial
     - rcu_top
     - closing stage (trial)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``closure-third-pass.rst`` (sibling loads lost hold; constraints were read before the wires)
   * - build-3a
     - both
     - sign-off (stopped)
     - +7.7 tile, +16.9 top
     - 0
     - +7.3 tile, +4.8 top
     - 0
     - 0
     - \-
     - ``closure-third-pass.rst`` (stopped: machine replaced; top crossings failed on scan_in)
   * - tile-signoff-3
     - rcu_tile
     - sign-off
     - +7.7
     - 0
     - +7.3
     - 0
     - 0
     - 3,446
     - ``closure-third-pass.rst`` (PASS)
   * - top-signoff-3
     - rcu_top
     - sign-off
     - +16.9
     - 0
     - +4.8
     - 0
     - 0
     - 3,235 (logic)
     - ``closure-third-pass.rst`` (PASS)
   * - flat-timing-3
     - both
     - flat timing
     - +7.7
     - 0
     - +4.8
     - \-
     - \-
     - \-
     - ``closure-third-pass.rst`` (pass)
   * - view-vs-flat-3
     - both
     - view against flat
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``closure-third-pass.rst`` (fail on the second pass's table, pass on the new one)
   * - tile-mutants-holds
     - both
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``closure-third-pass.rst`` (pass; the extended holds case kills tile mutant 11, tile 29 of 30)
   * - release-check-3
     - both
     - sign-off --release
     - +7.7 tile, +16.9 top
     - 0
     - +7.3 tile, +4.8 top
     - 0
     - 0
     - \-
     - ``release-1.0.rst`` (tile PASS; top FAIL on record alone, against the second pass's recorded figures)
   * - release-1.0
     - both
     - make signoff, sign-off --release
     - +7.7 tile, +16.9 top
     - 0
     - +7.3 tile, +4.8 top
     - 0
     - 0
     - 3,446 tile, 3,235 top (logic)
     - ``release-1.0.rst`` (PASS at both levels, every own check passing)
   * - view-vs-flat-a1
     - both
     - view against flat, 1.0 layouts
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``views-1.1.rst`` (attempt 1: release 1.0 views, 14,163 findings)
   * - view-vs-flat-a2
     - both
     - view against flat, 1.0 layouts
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``views-1.1.rst`` (attempt 2: tile scan ports 8.5 to 9.8 ps from the reference register, top outputs 24.1 ps)
   * - view-vs-flat-a3
     - both
     - view against flat, 1.0 layouts
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``views-1.1.rst`` (attempt 3: tile within -0.8 and +2.2 ps; top inputs on long nets to +12.8 ps hold)
   * - top-dev-1.1
     - rcu_top
     - closing stage, sign-off macros and timing
     - +27.3
     - 0
     - +4.8
     - 0
     - 0
     - \-
     - ``views-1.1.rst`` (top rebuilt on the tile views of attempt 2; clocks fail on port skew at TT and FF)
   * - release-1.1-a
     - both
     - make signoff from a fresh clone at 4f667b1; tile to views, top to its closing stage
     - -15.4 top (routed, before the closing stage)
     - -96.3 top
     - -2.8 top
     - 0
     - 0
     - \-
     - ``release-1.1.rst`` (fail: DRT-1231 in the top's incremental route; tile repeated 1.0 exactly)
   * - release-1.1-b
     - both
     - the same build continued at c256ec1 from the top's closing stage
     - +13.4 top (before the delay cells)
     - 0
     - +0.3 top (before the delay cells)
     - 0
     - 37
     - \-
     - ``release-1.1.rst`` (fail: the retry routed with 37 markers at the clock roots; stopped before sign-off)
   * - view-vs-flat-b
     - both
     - view against flat, layouts of release-1.1-b, flow extraction
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.1.rst`` (tile within -0.9 and +1.9 ps; top 464 findings at its long input nets; self-test pass)
   * - eco-ndr
     - rcu_top
     - closing stage alone on the routed database of release-1.1-a, clock roots' non-default rule off before its route
     - +13.4 (before the delay cells)
     - 0
     - +0.3 (before the delay cells)
     - 0
     - 0
     - \-
     - ``release-1.1.rst`` (markers 28, 1, 1, 0; no DRT-1231 stop)
   * - release-1.1-pre
     - rcu_top
     - finish, views and the sign-off checks that need no bench, on the database of eco-ndr
     - +13.4
     - 0
     - +6.4
     - 0
     - 0
     - 3,241 (logic)
     - ``release-1.1.rst`` (every check run passed; goals not judged without the bench)
   * - release-1.1
     - both
     - make signoff from a fresh clone at 9a87709, sign-off --release at 053614a
     - +7.7 tile, +13.4 top
     - 0
     - +7.3 tile, +6.4 top
     - 0
     - 0
     - 3,446 tile, 3,241 top (logic)
     - ``release-1.1.rst`` (PASS at both levels and with --release; every own check passing but the view check, a listed miss)
   * - view-vs-flat-c
     - both
     - view against flat, layouts of release-1.1, sign-off SPEF
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.1.rst`` (tile within -0.9 and +1.9 ps; top 466 findings at its long input nets and one scan output; self-test pass)
   * - path-check
     - both
     - synthesis of both levels from two clones at different paths, tree e1bff76
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.2.rst`` (netlists equal by SHA-256, no checkout path in either)
   * - vvf-ctx
     - both
     - view check with the APB context from the mean apb_pclk arrival, layouts of release 1.1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - commit 312e930 (APB hold moved by 64.2/48.4/39.7 ps and turned positive; differences unchanged)
   * - ndr-read
     - rcu_top
     - clock roots' non-default rule read from release 1.1's routed top; two trial routes stopped at 20% of their first iteration
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.2.rst`` (rule spacing twice the minimum; cause read in the router's source, not reproduced)
   * - strips-dev
     - rcu_top
     - port strips, floorplan to finish on release 1.1's tile views, 8 threads, flow extraction
     - +9.6
     - 0
     - +5.2
     - 0
     - 0
     - 54,624 (placed)
     - ``release-1.2.rst`` (global route -5.1 ps before the closing stage; closing route 27, 0 markers with the rule kept)
   * - view-vs-flat-d
     - both
     - view against flat, top of strips-dev with its flow extraction, tile of release 1.1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.2.rst`` (tile -0.8 to +1.5 ps, top -2.4 to +2.6 ps; no pin check outside)
   * - release-1.2-a
     - both
     - make signoff from a fresh clone at c0a6f19
     - +7.7 tile, +9.6 top
     - 0
     - +7.3 tile, +4.8 top
     - 0
     - 0
     - 3,446 tile, 3,194 top (logic)
     - ``release-1.2.rst`` (tile PASS, equal to 1.1; top FAIL on clock slew at TT, 63.0 ps at 20 pins; flat timing, IR, SLVT and view check pass; scan shift, netlist bench and four-state fail, no model for the strips' three-site tap cell)
   * - bench-model
     - both
     - scan shift, netlist bench and four-state at 7a87a10 on the netlists of release-1.2-a
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.2.rst`` (all three pass with the strips' tap cell modelled)
   * - leaf-trace
     - rcu_top
     - clock slew of every register clock pin at TT, release-1.2-a's layout and TT SPEF; leaf distances after the tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.2.rst`` (20 pins over 60 ps, all on two gated leaves 32.8 and 58.8 um from their sinks' centre; no other pin over 50 ps)
   * - leaf-dev
     - rcu_top
     - tree to finish at 9b907ec from release-1.2-a's placed top, 4 threads, flow extraction
     - +7.2
     - 0
     - +5.7
     - 0
     - 0
     - \-
     - ``release-1.2.rst`` (two leaves moved; global route +2.64 ps; worst TT clock slew 31.9 ps)
   * - release-1.2-b
     - both
     - make signoff from a fresh clone at 9b907ec
     - +7.7 tile, +7.2 top
     - 0
     - +7.3 tile, +5.8 top
     - 0
     - 0
     - 3,446 tile, 3,194 top (logic)
     - ``release-1.2.rst`` (tile PASS; top FAIL on the stale pending row of the clock slew alone, slew 31.9 ps; every project check passes, views within -0.8 to +1.9 ps tile and -2.6 to +2.9 ps top)
   * - release-steps-trial
     - both
     - signoff --release and make handoff on release-1.2-b's build at ef27ec5, its figures recorded (uncommitted)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.2.rst`` (SIGNOFF PASS at both levels with --release; HANDOFF PASS, 41 files; a trial, not the release)
   * - release-1.2
     - both
     - make signoff from a fresh clone at 43087d5, sign-off --release at d2de41f
     - +7.7 tile, +7.2 top
     - 0
     - +7.3 tile, +5.8 top
     - 0
     - 0
     - 3,446 tile, 3,194 top (logic)
     - ``release-1.2.rst`` (PASS at both levels and with --release; every own check passing, views within -0.8 to +1.9 ps tile and -2.6 to +2.9 ps top; layouts equal to release-1.2-b's by MD5)
   * - area-power-1.3
     - both
     - measurement of release 1.2's routed layouts: hold buffers, stage slack against routed slack, power by group
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``area-power-1.3.rst`` (2,914 hold buffers in the tile, 2,522 of them on scan inputs; repair margins derived)
   * - release-1.3-a
     - both
     - tile at b0b192b, top at c2c4acb, to GDS, sign-off at both levels and flat timing
     - +5.3 tile, +5.8 top
     - 0
     - +5.4 tile, +4.7 top
     - 0
     - 0
     - 3,259 tile, 3,151 top (logic)
     - ``area-power-1.3.rst`` (FAIL on goals: tile power 3.771 mW, top area and power; 346 and 1,386 hold buffers; flat timing -3.1 ps at SS on res_valid's paths after the top's RVT swaps)
   * - release-1.3-b
     - rcu_top
     - closing stage at 01177de on release-1.3-a's routed top, then sign-off and the project's own checks
     - +15.8
     - 0
     - +4.3
     - 0
     - 0
     - 3,151 (logic)
     - ``area-power-1.3.rst`` (FAIL on goals: area 3,151.25 um2, power 81.00 mW; flat timing passes, +3.1 ps setup at SS; view check fails at five scan_out pins, +3.02 to +3.38 ps)
   * - leaf-bound-1.3
     - both
     - leaf clock buffers and repair buffers swapped on the routed databases of release-1.3-a and -b, timing aside, power at TT on the workload
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``area-power-1.3.rst`` (BUFx6f leaves: tile 3.77 to 3.63 mW, top's own 10.6 to 9.76 mW; every repair buffer at its smallest: 66.9 and 73.4 um2)
   * - tile-leaves-1.3
     - rcu_tile
     - tree stage with leaves sized to their load and no dummy loads (stages equal by MD5 to release-1.3's)
     - +7.0
     - 0
     - +7.7
     - \-
     - \-
     - \-
     - ``area-power-1.3.rst`` (300 leaves: 287 BUFx4f, 13 BUFx6f; power estimate 3.82 to 3.58 mW; 308 hold buffers)
   * - trial-top-1.3
     - rcu_top
     - release-1.3-b's placement on release-1.3-a's tile views, tree and global route with this release's flow, three threads
     - -17.6
     - -17.6
     - +10.0
     - 0
     - \-
     - 3,038.8 (logic)
     - ``area-power-1.3.rst`` (288 HB4xp67 at the tree stage; 421 buffers sized down, 14.1 um2; HB4xp67 at global route failed legalizing; SRAM clocks two levels up and keep_resize_below_overflow 0 not kept)
   * - release-1.3-c
     - both
     - ``make signoff`` from a fresh clone at 8863467, empty build folder, 12 threads
     - +5.2 tile, +15.3 top
     - 0
     - +6.1 tile, +5.0 top
     - 0
     - 0
     - 3,193.8 tile, 3,035.5 top (logic)
     - ``area-power-1.3.rst`` (tile SIGNOFF PASS, 3.525 mW; top FAIL on electrical, three pins over their slew limit at SS, and goals, cell area 3,035.5 against 3,034; top power 77.29 mW; every project check passing, the view check with scan_out at +2.08 ps)
   * - trial-top-1.3-d
     - rcu_top
     - top from its tree stage at 12b73b0 on a copy of release-1.3-c's build, 12 threads, sign-off without ``--record``
     - +17.5
     - 0
     - +5.6
     - 0
     - 0
     - 3,034.1 (logic)
     - ``area-power-1.3.rst`` (electrical passes; goals fail on cell area, 3,034.08 against 3,034; record fails without ``--record``; every project check passing)
   * - trial-top-1.3-e
     - rcu_top
     - top from its closing stage at 3c4a06f on a copy of trial-top-1.3-d's build, 12 threads, sign-off without ``--record``
     - +18.2
     - 0
     - +5.5
     - 0
     - 0
     - 3,033.9 (logic)
     - ``area-power-1.3.rst`` (HB1xp67 as the closing stage's delay cell; the cell area meets its goal, and goals fails only on the pending row that then had nothing under it; record fails without ``--record``; project checks not run)
   * - release-1.3
     - both
     - ``make signoff`` from a fresh clone at 3c4a06f, empty build folder, 12 threads; ``--release`` at f710b8b
     - +5.2 tile, +18.2 top
     - 0
     - +6.1 tile, +5.5 top
     - 0
     - 0
     - 3,193.8 tile, 3,033.9 top (logic)
     - ``release-1.3.rst`` (SIGNOFF PASS at both levels, also with ``--release``; every project check passing; tile 3.525 mW, top 77.29 mW; every goal of release 1.3 met)
   * - release-1.3-rebuild
     - both
     - final databases from a fresh clone at 3c4a06f, 12 threads; sign-off extraction only; flat timing at a7a5a26
     - +5.2 flat
     - 0
     - +6.1 flat
     - \-
     - \-
     - \-
     - ``port-budgets-1.4.rst`` (LEF as released; engine-facing slack from the target +27.3 ps setup at SS, +48.1 ps hold at FF; release 1.3's SDC looser than the target on the mismatch port)
   * - release-1.4-a
     - both
     - ``make signoff`` from a fresh clone at 44df748; stopped in the top's tree stage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``port-budgets-1.4.rst`` (EST-0104 after the restitch removed a scan buffer)
   * - release-1.4-b
     - both
     - ``make signoff`` from a fresh clone at 6f756c1; tile routed, top stopped in global-route repair
     - -117.8 top (before repair)
     - -20,884.5
     - -76.1 top (before repair)
     - \-
     - \-
     - \-
     - ``port-budgets-1.4.rst`` (engine offset read before the wires; repair did not converge)
   * - trial-top-1.4-c
     - rcu_top
     - tree stage, global and detailed route at 857b0b9 on a copy of release-1.4-b's placed top, 12 threads
     - +5.5
     - 0
     - +9.7
     - 0
     - 0
     - \-
     - ``port-budgets-1.4.rst`` (offset read after the wires; repair converges; 536 hold buffers in global route against 299)
   * - trial-top-1.4-c-close
     - rcu_top
     - closing stage, fill, GDS and ``signoff run signoff/rcu_top.toml -j 3`` at 857b0b9 on trial-top-1.4-c, by hand
     - +16.3
     - 0
     - +6.6
     - \-
     - 0
     - 3,081 (logic)
     - ``port-budgets-1.4.rst`` (27 checks passed; ``levels`` and ``record`` failed, as no tile run was made in that folder)
   * - release-1.4-c
     - both
     - ``make signoff`` from a fresh clone at c17f693, 12 threads; tile routed, top stopped in global-route hold repair
     - +5.5 top (after setup repair)
     - \-
     - -28.9 top (hold repair stalled)
     - 0
     - \-
     - \-
     - ``port-budgets-1.4.rst`` (DPL-0036: 253 of 681 hold buffers found no site; offset of the inputs' hold taken from SS at FF)
   * - trial-top-1.4-d
     - both
     - ``make signoff`` at ba3fed0 on a copy of release-1.4-c's build folder (top redone from its floorplan, tile reused), 12 threads
     - +5.0 tile, +15.9 top, +5.0 flat
     - 0
     - +3.5 tile, +4.0 top
     - 0
     - 0
     - 3,193.6 tile, 3,068.6 top (logic)
     - ``port-budgets-1.4.rst`` (SIGNOFF PASS at both levels; flat timing and the engine check pass; view check fails at SS, tile view up to 3.87 ps optimistic; picture ``rcu_top_routed_trial-top-1.4-d.png``)
   * - release-1.4
     - both
     - ``make signoff`` from an empty build folder at a026122, 12 threads
     - +5.0 tile, +15.9 top, +5.0 flat
     - 0
     - +3.5 tile, +4.0 top
     - 0
     - 0
     - 3,193.6 tile, 3,068.6 top (logic)
     - ``release-1.4.rst`` (release 1.4: SIGNOFF PASS at both levels, also with ``--release``; the layouts equal those of release-1.4-c (tile) and trial-top-1.4-d (top); view check fails at SS as in trial-top-1.4-d)
   * - tile-clock-port-a
     - both
     - ``make signoff`` from an empty build folder at f78aff0 (a buffer at the tile's clock pin), 12 threads; stopped in the top's global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``port-budgets-1.4.rst`` (tile routed, its SS view within -0.86 and +1.17 ps of flat timing inside trial-top-1.4-d's top; the top's tree stage ended at -59.2 ps setup; global route met setup +10.8 ps and hold after 188 buffers, then DPL-0036: 17 of a second round's hold buffers found no site)
   * - groute-held-inputs
     - rcu_top
     - global route alone, on a copy of tile-clock-port-a's tree-stage database, with the second hold round's input nets held (7767446), 12 threads
     - -1.8
     - -1.8
     - +10.0
     - 0
     - \-
     - \-
     - ``port-budgets-1.4.rst`` (second round: 625 nets held, 51 hold buffers, all legalized; detailed route and the closing stage then run by hand with 0 violations, not signed off)
   * - release-1.5
     - both
     - ``make signoff`` from an empty build folder at 90d1ecd (a buffer at the tile's clock pin; the top's second hold round with the input nets held), 12 threads
     - +5.1 tile, +16.5 top, +5.1 flat
     - 0
     - +5.9 tile, +7.6 top
     - 0
     - 0
     - 3,195.0 tile, 3,071.6 top (logic)
     - ``release-1.5.rst`` (release 1.5: SIGNOFF PASS at both levels, also with ``--release``; every project check passes, the view check within -0.88 and +2.25 ps; ``make signoff`` exit 0)

The pictures of the placed levels are ``rcu_top_placed.png`` and ``rcu_tile_placed.png``, drawn by
the flow's picture step from the placed databases. ``rcu_tile_routed.png`` is the routed tile of release 1.4, and
``rcu_top_routed.png`` the routed top of release 1.4 (run release-1.4), both from the flow's image
step, scaled down; ``rcu_top_port_strips.png`` is the northwest corner of release 1.2's routed top
(run release-1.2). ``rcu_tile_routed_release-1.3-a.png`` and
``rcu_top_routed_release-1.3-b.png`` are the routed tile and top of those runs, from the same step, and
``rcu_tile_routed_release-1.3-c.png`` and ``rcu_top_routed_release-1.3-c.png`` those of run release-1.3-c, and
``rcu_top_routed_trial-top-1.3-d.png`` the top of run trial-top-1.3-d.
``rcu_top_routed_trial-top-1.4-c.png`` is the top of run trial-top-1.4-c after detailed route,
before its closing stage and fill, drawn by the flow's image step from that database.
``rcu_top_routed_release-1.5.png`` and ``rcu_tile_routed_release-1.5.png`` are the routed top and
tile of release 1.5 (run release-1.5), from the flow's image step, scaled down.
