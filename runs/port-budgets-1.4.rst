=====================================================
Engine-facing port budgets and the read response
=====================================================

The work after release 1.3 counts the budgets of the taps, the result port, the step stream and
the mismatch port from the engine target of the integration notes (Clocks and insertion), removes
the reset from the read response that crosses to ``apb_pclk``, and adds a flat timing check and a
directed bench for the two. No build of both levels has completed with these changes yet, so
release 1.3 stays the signed-off release. This record gives the figures of release 1.3's layout
before the change, the two builds that stopped, and the trial top that judged the flow's fix at
global route.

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

What was not done
=================

- No ``make signoff`` at the current commit has completed, so neither level is signed off with
  these changes, and no release was made from them.
- The flow's session with the slow and fast corners keeps the tighter offset of the two on each
  side. On the inputs' hold this is the slow corner's, which over-constrains FF; sign-off, flat
  timing and hand-off load one corner a session and are exact.
- The offset is taken once, when the SDC is read; the flow stages after global route read the
  SDC after their extraction, and those before it now after their estimates, but repair that moves
  the reference register's clock arrival leaves the offset as it was read.
