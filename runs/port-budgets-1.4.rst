=====================================================
Engine-facing port budgets and the read response
=====================================================

The work after release 1.3 counts the budgets of the taps, the result port, the step stream and
the mismatch port from the engine target of the integration notes (Clocks and insertion), removes
the reset from the read response that crosses to ``apb_pclk``, and adds a flat timing check and a
directed bench for the two; release 1.4 (runs/release-1.4.rst) carries them. This record gives the
figures of release 1.3's layout before the change, the builds that stopped, the trial tops, the
trace of the view check's miss at SS, and the first build with its mend.

Release 1.3's layout before the change
======================================

Release 1.3 was rebuilt through both levels' final databases from commit 3c4a06f with 12 flow
threads (run release-1.3-rebuild). Its tile and top LEF equal the release manifest's by SHA-256,
and its tile's final DEF and netlist equal those of run release-1.4-b. The sign-off command's
extraction (``--only parasitics`` at both levels) gave the SPEF, and flat timing ran with the
engine check of commit 6106832, which reads the chip's context and counts every engine-facing
budget from the target.

.. list-table:: Worst engine-facing slack counted from the target, release 1.3's layout
   :header-rows: 1
   :widths: 12 12 38 38

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +27.3, res_valid to u_result_fold.port_data[62]
     - +82.0, a_data[27] to u_replay.u_tap_a.port_data[27]
   * - func
     - TT
     - +145.3, res_valid to u_result_fold.port_data[62]
     - +63.8, a_data[42] to u_replay.u_tap_a.port_data[42]
   * - func
     - FF
     - +209.0, res_valid to u_result_fold.port_data[333]
     - +48.1, res_data[130] to u_result_fold.port_data[130]
   * - shift
     - SS, TT, FF
     - +3,084.3, +3,202.3, +3,266.0
     - +82.0, +63.8, +48.1

The layout meets the engine's contract at every corner and mode. Its constraints did not show it:
the comparison of commit a7a5a26, on the same layout and parasitics, finds release 1.3's SDC
looser than the target on the mismatch port at every corner and in both modes, and the SDC of
commit 6f756c1 equal to the target there and tighter on the inputs.

.. list-table:: Worst slack on the mismatch port, functional mode (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup, SDC of 1.3
     - Setup, target
     - Hold, SDC of 1.3
     - Hold, target
   * - SS
     - +85.5
     - +63.7
     - +203.3
     - +154.6
   * - TT
     - +205.2
     - +196.3
     - +131.6
     - +91.9
   * - FF
     - +270.2
     - +265.5
     - +91.3
     - +54.4

With the SDC of 6f756c1 the mismatch port's figures equal the target's, and on the inputs the
block's constraints are the tighter (at SS +5.5 against +27.3 ps setup and +33.3 against +82.0 ps
hold), because flat timing's reference register lies late of the target at SS. Flat timing with the
new SDC passes on this layout in both modes (setup +5.2 ps at SS, hold +6.1 ps at FF, as before).

The builds that stopped
=======================

Run release-1.4-a (``make signoff`` from a fresh clone at commit 44df748) routed the tile and
stopped in the top's tree stage::

    scan: removed wire9811 (BUFx6f_ASAP7_75t_R), which drove only net9805
    [ERROR EST-0104] inconsistent parasitics state

The new top netlist is the first whose restitch after the tree leaves a buffer that fed only a
scan input. The restitch rewires pins in the database, which leaves those nets' parasitics stale,
and ``remove_buffers`` refuses to start while any are. Commit d32a45d estimates the placement
parasitics again before such a removal. Two later builds were stopped within minutes, once to take
the flat timing check and the retired goals into the build, and once because the SDC's engine
offset overwrote the flat timing script's corner variable (commit 6f756c1).

Run release-1.4-b (``make signoff`` at commit 6f756c1) passed the tree stage and was stopped in
global-route repair. Its tile's final DEF, netlist and slow view equal release 1.3's. The top's stages
against release 1.3's build:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top, worst slack at the stage
     - release-1.3-rebuild
     - release-1.4-b
     - trial-top-1.4-c
   * - tree stage, setup / hold (ps)
     - +1.1 / +9.4
     - -31.9 / +9.6
     - -34.3 / +9.7
   * - global route before repair, setup / hold (ps)
     - -25.4 / -27.9
     - -117.8 / -76.1
     - -24.2 / -44.0
   * - global route before repair, setup TNS (ps)
     - -49.0
     - -20,884.5
     - -91.0
   * - global route after repair, setup / hold (ps)
     - +3.9 / +10.3
     - not converged after 1,600 iterations
     - +5.5 / +9.7
   * - hold buffers, tree stage and global route
     - 277 and 299
     - 372 and not reached
     - 367 and 536

The SDC places each engine-facing budget at the target against the reference register's arrival at
the moment it is read. The global-route stage read it before any wire was estimated, so the
reference arrived at 264.7/309.8 ps (early/late) at SS, against 342.3/397.6 ps in the tree stage,
and every input was launched about 90 ps later than the target once the wires were in: 384
endpoints on the result and tap registers failed, and repair could not converge on them. Commit
857b0b9 reads the SDC after the first global-route estimate, and in the tree stage after the
clocks are propagated and the tree's wires estimated.

Trial top 1.4-c
===============

Run trial-top-1.4-c took the top from its placed database in a copy of release-1.4-b's build folder
through the tree stage and global route at commit 857b0b9, with 12 threads, each stage run by hand.
In global route the reference register (``u_result_fold.tile_res_data[26]``) arrived at
454.2/521.8 ps at SS, late of the target, so the offset moved the mismatch port's setup by 77.8 ps
and the inputs' hold by 10.2 ps instead of the inputs' setup. Repair converged as in release 1.3's
build, with TNS 0 after it. The cost is in hold buffers: 536 in global route against 299, on the
inputs' hold, which the flow's two-corner session counts from the slow corner's offset also at FF.
Its detailed route, run by hand at the same commit, ended with 0 violations and 0 antenna
violations and 358,259 um of wire (release 1.3's build: 0 and 360,279 um); its picture is
``rcu_top_routed_trial-top-1.4-c.png``. The closing stage,
extraction, sign-off and flat timing did not run on it.

The closing stage and sign-off of trial top 1.4-c
--------------------------------------------------

On the same folder, at the same commit and with 3 threads, the closing stage (``flow/eco.tcl`` and
``flow/eco_apply.tcl``), fill and stream were run by hand, then ``signoff run signoff/rcu_top.toml
-j 3``. The closing stage read the engine offset from its own extraction: the reference register
(``u_collector.u_log.entry_error[15]``) arrived at 393.1/455.4 ps at SS and 243.2/279.5 ps at FF,
so the offset was +4.2 ps on the inputs' setup, +11.8 ps on the mismatch port's setup and -50.4 ps
on its hold. The stage swapped 5,303 cells to RVT for power, 3 slew drivers to SLVT and put delay
cells on 4 hold endpoints under 5 ps; its route ended with 0 violations. Setup at SS was +16.3 ps
and hold +6.8 ps after it.

The sign-off command passed 27 checks at the top, DRC, LVS, equivalence, slack (setup +16.3 ps,
hold +6.6 ps), clocks and SDC among them, and failed two that this folder cannot pass: ``levels``,
since no sign-off run of the tile was made in it, and ``record``, whose power of 49.10 mW lacks the
tiles' 28.2 mW that the tile's own run supplies (recorded 77.29 mW). Cell area was 3,081 um2 and
wire length 358,270 um. This is a trial: flat timing and the other project checks did not run on it.

Run release-1.4-c
=================

Run release-1.4-c (``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` from a fresh clone at
commit c17f693) routed the tile and stopped in the top's global-route stage::

    [INFO RSZ-0046] Found 456 endpoints with hold violations.
         420 | ... | 681 | ... | -28.909 | -553.718 | u_result_fold.port_data[344]$_DFFE_PP_/D
    [INFO DPL-0034] Detailed placement failed on the following 253 instances:
    [ERROR DPL-0036] Detailed placement failed.

Its tile differs from release 1.3's (final DEF and netlist by MD5), since commit 857b0b9 reads the
tile's constraints after the global-route estimate too. Its top's tree stage picked another
reference register than trial-top-1.4-c's and ended at -3.2 ps setup and +7.4 ps hold with 324
hold buffers. In global route the reference (``u_result_fold.port_data[227]``) arrived at
468.4/539.1 ps at SS and 295.2/337.3 ps at FF. With the tightest of both corners on each side the
offset was -24.4 ps on the inputs' hold, the slow corner's, applied at FF as well, where the fast
corner's own is -11.2 ps. Setup repair met its margin; hold repair on the result port's inputs
stayed at -28.9 ps after 681 buffers, and 253 of them found no site.

The global-route estimate of the clock
--------------------------------------

The offset depends on the reference's absolute arrival, and global routing's estimate of the
top's clock is late of extraction. On trial-top-1.4-c's final database, with its sign-off SS SPEF
against the same database globally routed and estimated (``estimate_parasitics -global_routing``,
the platform's layer RC):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - At SS
     - sign-off SPEF
     - global-route estimate
   * - clk arrival at ``u_result_fold.port_data[227]``, early / late (ps)
     - 395.4 / 458.6
     - 457.5 / 527.2
   * - clk arrival at ``u_result_fold.port_data[344]``, early / late (ps)
     - 401.3 / 464.0
     - 481.7 / 552.8
   * - load of the net ``clock_trunk_0_clk``, 163.6 um on M4 and M5 (fF)
     - 14.1
     - 31.8
   * - delay of ``clock_trunk_1`` driving it (ps)
     - 47.1
     - 80.3
   * - load of all 306 clock nets / all 22,439 signal nets (fF)
     - 3,187 / 86,187
     - 3,529 / 93,750

The trunk's wire has the same length in both and about the same resistance (3.1 and 3.2 kOhm); the
platform's layer capacitance, a correlation taken on other designs, gives 2.3 times the load that
the kit's extraction gives for that wire along the top's empty west edge. The estimate puts these
registers 62 to 89 ps late and spreads the two by 25.6 ps where extraction spreads them by 5.4 ps,
so the offset that global route reads differs from the one that sign-off reads (-24.4 ps on the
inputs' hold at global route, 0 at extraction in trial-top-1.4-c). The estimate is left as the platform gives it: a layer capacitance of the flow's
own would move every net's estimate, and no measurement was made of its effect on the signal
nets' repair.

What changed after it
---------------------

Commit ba3fed0 takes each side's offset in a session with several corners from the corner at which
the flow times that side: the inputs' and the mismatch port's setup from the slow corner, their
hold from the fast corner. In run release-1.4-c's global route that makes the inputs' hold offset
-11.2 ps in place of -24.4 ps. It also removes the fast corner's input-setup offset from the slow
corner's setup: on a small netlist with both corners loaded the input-setup offset is +64.8 ps
(slow) where the tightest was +96.0 ps (fast). Sessions with one corner (sign-off, flat timing,
hand-off) keep their own corner's offsets as before. Hold at SS is timed in the flow with the fast
corner's offset, which is less negative than the slow corner's where the reference is early of
the target, and only sign-off judges it with its own.

Trial top 1.4-d
===============

Run trial-top-1.4-d was ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` in a clone at commit
ba3fed0 on a copy of run release-1.4-c's build folder. The content stamps redid the top from its
floorplan, since its SDC had changed, and left the tile as release-1.4-c built it; sign-off and the
project checks ran on both levels. It is not a release build, since the build folder was not empty.

* Tree stage: with the fast corner's hold offsets the mismatch port's hold offset was -70.4 ps in
  place of -103.2 ps, and repair put in 295 hold buffers (release-1.4-c: 324); -3.2 ps setup and
  +9.2 ps hold after it.
* Global route: the reference (``u_result_fold.port_data[227]``) arrived at 468.4/539.1 ps at SS
  and 295.3/337.3 ps at FF as in release-1.4-c, and the offset was -11.3 ps on the inputs' hold
  and +95.1 ps on the mismatch port's setup. Before repair +10.2 ps setup and -43.7 ps hold; hold
  repair put in 449 buffers, and 53 more on the rerouted wires; the stage ended at +7.5 ps setup
  and +1.7 ps hold, TNS 0, overflow 0 (trial-top-1.4-c: 536 hold buffers, release 1.3: 299).
* Detailed route: 0 violations, 0 antenna violations, 358,622 um of wire.
* Closing stage: the offset from its extraction was 0 on the inputs and +39.2/-24.8 ps on the
  mismatch port's setup and hold (reference ``u_core_regs.command_wdata[12]``, 418.6/483.2 ps at
  SS). It swapped 5,484 cells to RVT for power and 2 slew drivers to SLVT, and put 12 delay cells
  on 10 hold endpoints under 5 ps; +15.9 ps setup and +4.0 ps hold after it, 358,637 um of wire.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``signoff run signoff/rcu_tile.toml --record``
     - SIGNOFF PASS, 26 checks passed: setup +5.0 ps, hold +3.5 ps, cell area 3,193.6 um2, power
       3.523 mW, 134,090 um of wire
   * - ``signoff run signoff/rcu_top.toml --record``
     - SIGNOFF PASS, 28 checks passed, ``levels`` and DRC among them: setup +15.9 ps, hold +4.0 ps,
       cell area 3,068.6 um2, power 77.29 mW, 358,640 um of wire
   * - flat timing
     - FLAT TIMING PASS: setup +5.0 ps at SS; 485.5 ps insertion and 59.3 ps skew at SS; 619 engine
       port registers at 428.5 to 469.1 ps at SS, within 50 ps of the target. Counted from the
       target, engine-facing setup +15.9 ps at SS (``mis_cols[30]``) and hold +30.8 ps at FF
       (``res_data[82]``); the block's SDC is nowhere looser than the target
   * - IR sum, SLVT share, scan shift, netlist bench, four-state, self-tests
     - PASS: SLVT 0.597% (tile) and 0.009% (top); 54 chains shift; holds, results and workload on the
       routed netlists; 196 cycles with no unknown control output; each self-test fails on its
       broken copy
   * - view against flat
     - VIEW VS FLAT FAIL, at SS only: the tile's view is optimistic by more than 3 ps at 17 setup and
       11 hold pin checks in func mode and 17 and 13 in shift mode, worst +3.87 ps (hold of
       ``u_tile2/rev_row[2]``); the top's at ``scan_out[47]`` (+3.69 ps) and ``scan_out[39]``
       (+3.17 ps) in shift mode. Every check at TT and FF lies inside the bound. Its self-test
       failed on views shifted by 20 ps, as it must. The cause was not traced; the item is listed
       in ``signoff/pending``
   * - ``make signoff``
     - exit status 2, from the view check

Its routed top is ``rcu_top_routed_trial-top-1.4-d.png``, the image step's picture scaled down.

The view check's miss at SS
===========================

Read on the build folder of trial-top-1.4-d, with the view check's own tables and sessions and with
OpenSTA sessions set up as the check's (``scripts/view_vs_flat.tcl`` up to its measurements, then
``report_checks -format full_clock_expanded``).

* Both sides read the same wires. The SPEF that ``flow/abstract.tcl`` extracted for the tile's SS
  view and the sign-off command's ``SS.spef`` of the tile are equal but for their date lines, and
  the tile alone on either gives the same clock arrival at all 3,051 register clock pins.
* The miss is one shift of the tile's clock. Over the tile's pins in functional mode the median
  difference (view minus flat) is +2.52 ps at input setup, -3.12 ps at input hold, -3.04 ps at
  output setup and +2.50 ps at output hold at SS, and +2.14, -2.54, -2.41 and +2.04 ps at FF: the
  view clocks the tile's registers later than flat timing does, at every corner. The pins over
  the bound at SS are those whose own scatter, about +-1 ps, adds to the shift.
* The shift comes from the tile's clock port net. Its root buffer ``clock_root2098`` stands at the
  tile's centre (33.75, 39.96 um), and the clock pin on the north edge at (37.16, 77.72 um), so the
  port's net is 38 um of M5, 0.9 kohm and 8.5 fF at SS. On the path through ``u_tile2/rev_row[2]``
  at SS, the top's ``clock_u_tile2`` (BUFx4f) has 37.56 ps of delay into the view's clock pin
  (10.67 fF, lumped), and the view's clock-to-output arc holds the port net's delay as the tile
  alone gives it from an ideal edge at its pin. In flat timing the same buffer sees the top's wire
  and the tile's port net as one RC net: 34.38 ps of cell delay and 7.69 ps of wire delay to the
  tile's root buffer. Release 1.3's tile had the same port net (0.9 kohm, 6.3 fF) and stayed
  within +2.90 ps.
* The top's own view takes the tile's error at ``scan_out``, since it is written on the tile's
  views (doc/integration.rst, How the views were checked).

The top mended the same error at its own clock pin in release 1.3 with a buffer at the pin. Commit
f78aff0 does the same in the tile: a BUFx12f (``clock_port``) at the clock pin drives the root, so
the port's net is a stub and the 38 um wire lies behind a buffer inside the tile. On the placed
tile of trial-top-1.4-d (tree stage only, 4 threads) the buffer landed 2.1 um from the pin, the
tile's late arrivals at SS moved from 219.1-244.1 ps to 233.3-258.3 ps, 25.0 ps of spread in both,
and the stage's hold repair put in 325 buffers where it had put in 308.

Once the tile of the build at f78aff0 was routed and its views written, the view check's two SS
sessions in functional mode for the tile (``scripts/view_vs_flat.tcl``, roles view and flat) ran on
that tile's netlist, flow SPEF and SS view inside trial-top-1.4-d's routed top, a harness whose tree
was balanced for the old tile. Over the tile's pins the median difference was -0.08 ps at input
setup, +0.03 ps at input hold, +0.09 ps at output setup and -0.07 ps at output hold, and every pin
check lay within -0.86 and +1.17 ps.

Run release-1.4
===============

``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` from a fresh clone at a026122 with ``build/`` a
link to an empty folder, 04:41 to 07:54. The tile's final DEF equals run release-1.4-c's and the
top's equals run trial-top-1.4-d's, byte for byte, and every figure of sign-off, flat timing and the
view check repeats trial-top-1.4-d's: SIGNOFF PASS at both levels, every project check passing but
the view check, which fails at SS as above, and exit status 2. It is release 1.4
(runs/release-1.4.rst).

Run tile-clock-port-a
=====================

``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` from a fresh clone at f78aff0, the tile's clock
pin buffered, with ``build/`` a link to an empty folder, from 05:38, beside run release-1.4 until
07:54.

* Tile: the tree stage put in 325 hold buffers, its late arrivals at SS 233.3 to 258.3 ps; global
  route 12 and 1 more; the flow's final report read +5.11 ps setup and +5.90 ps hold. Its views
  were written, and its SS view read within -0.86 and +1.17 ps of flat timing (above).
* Top, tree stage: the tiles' flops at 452.2 to 483.1 ps at SS and the top's registers at 443.8 to
  486.8 ps (release 1.4: 451.7 to 483.5 and 447.0 to 486.9). The reference was
  ``u_result_fold.port_data[262]`` (late 429.7 ps at SS), the offsets +14.3 ps on the inputs' setup
  and -54.9 ps on the mismatch port's hold. Setup repair stopped at -59.2 ps
  (``u_result_fold.port_data[377]``, RSZ-0062), from -119.0 ps, where release 1.4's ended at
  -8.1 ps; hold repair put in 472 buffers (release 1.4: 295).
* Top, global route: setup +10.8 ps after repair (the reference now ``u_collector.entry[3][7]``,
  offsets -9.9 ps on the inputs' hold and +93.5 ps on the mismatch port's setup) and hold met after
  188 buffers. The second round found 49 endpoints under the margin, on the fold registers of the
  operand taps (``u_replay.u_tap_a`` and ``u_tap_b``), which stand just north of the SRAM row; its
  legalization left 17 of its buffers without a site (DPL-0036), and the build stopped, at 07:13.

The stage was run again by hand, on a copy of the build's tree-stage database at 3 threads with its
second hold repair wrapped to write the database when it fails; it failed on the same 17 buffers.
All 17 are BUFx2 that repair put at y = 202.2 to 202.8 um, halfway along input nets from port
buffers on the north edge (y = 244.9 um) to the band (y under 162.5 um), so over ``u_tile0``,
``u_tile1`` and ``u_tile2``, which cover y = 162.5 to 240.3 um and have no rows. In the second
round the resizer legalizes each buffer it adds, within 500 sites across and 100 rows (27 um) up or
down, since the stage has legalized once already; from y = 202.5 um the nearest rows, above and
below the tiles, lie 38 and 40 um away, and the 6.48 um channels between the tiles more than 27 um
across for these. The first round's buffers on the same nets were legalized by the stage's own
``legalize``, within 370 rows, and found sites. Why setup repair at the tree stage stopped 51 ps
short of release 1.4's was not traced.

Global route with the input nets held
=====================================

Commit 7767446 changes ``flow/route.tcl``: at a level with port strips, the second hold round holds
(do-not-touch) every net that an input's port buffer drives, and releases them after the round, so
that its buffers go on the nets beyond them, in the band. Run groute-held-inputs ran that stage
alone, at 12 threads, on a copy of run tile-clock-port-a's top tree-stage database, in a clone at
9ef9373 with ``flow/route.tcl`` as 7767446 commits it, from 09:00 to 09:04.

* The first round repeated tile-clock-port-a's: 188 hold buffers, +10.76 ps setup before it.
* The second round held 625 nets, found 49 endpoints under the margin as before, and put in 51
  buffers, all legalized (largest move 2.5 um in the final legalization); hold +10.01 ps at the end.
* The stage ended at -1.83 ps setup (``u_replay.u_sequencer.b_read_address[5]``, the only endpoint
  under 0; the next +2.35 ps), TNS -1.83 ps, overflow 0.

On the same copy, detailed routing (0 violations, 0 antenna violations) and the closing stage (0
violations after its own detailed route) were then run by hand, from 09:04 to 09:33; no fill, GDS
or sign-off followed there. The change was built in full and signed off in release 1.5
(runs/release-1.5.rst).

What was not done
=================

- Release 1.4 carries the view check's miss at SS. Its mend, the buffer at the tile's clock pin, is
  in release 1.5 with the change to the top's global route (runs/release-1.5.rst).
- The flow's session with the slow and fast corners times hold at SS with the fast corner's
  offset; only sign-off, one corner a session, judges it with the slow corner's.
- Global routing's estimate of the top's clock arrivals is 62 to 89 ps late of extraction at SS
  (above), so the flow's global-route stage reads an offset that sign-off does not.
- The offset is taken once, when the SDC is read; the flow stages after global route read the
  SDC after their extraction, and those before it now after their estimates, but repair that moves
  the reference register's clock arrival leaves the offset as it was read.
