=============
Release 1.5
=============

Release 1.5 is release 1.4 with a buffer at the tile's clock pin, so that the tile's timing views
agree with flat timing at every corner, and a global route of the top whose second hold round leaves
the nets from the input port buffers alone. It is signed off: one ``make signoff`` from an empty
build folder passed at both levels with every project check, the view check included. The
measurements behind the two changes are in runs/port-budgets-1.4.rst (The view check's miss at SS;
Global route with the input nets held), and this record gives the release build.

Release 1.5 was made from commit 90d1ecd: one ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12``
from a fresh clone with ``build/`` a link to an empty folder (run release-1.5) gave SIGNOFF PASS at
both levels and passed every project check, so ``make signoff`` exited 0. Commit 9b84ba0 adds the
figures that ``--record`` wrote and takes the view check's row out of ``signoff/pending``; at that
commit ``signoff run --release`` ran at both levels and ``make handoff`` wrote the hand-off views
(``release-1.5-manifest.tsv``). No flow input changed between 90d1ecd and 9b84ba0.

What changed from 1.4
=====================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Change
   * - Tile clock
     - The tile's root clock buffer takes its input from a buffer at the tile's clock pin
       (``flow/cts.tcl``), so that the pin's net is a stub and the 38 um wire to the tile's centre
       lies behind a buffer inside the tile, where the tile's Liberty view holds it as the timing
       of an internal net rather than as lumped pin capacitance and arc delay.
   * - Top global route
     - The second hold-repair round of the top's global route holds every net driven by an input
       port buffer and releases them after (``flow/route.tcl``), so that it puts no buffer halfway
       along an input net from the north edge to the band, where no row was free within the
       resizer's legalization reach.
   * - Documents
     - The README says which release is signed off; the integration notes' view-accuracy tables
       are release 1.5's.

How it was built
================

The release build (run release-1.5)
-----------------------------------

A fresh clone at commit 90d1ecd ran ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` with
``build/`` a link to an empty folder, on 15 cores, from 15:01 to 17:58, with nothing else running.

* The tile's layout repeats run tile-clock-port-a's: its final DEF and its three Liberty views are
  equal byte for byte.
* The top's placed database and its clock tree before repair are equal byte for byte to those of
  run tile-clock-port-a, from which run groute-held-inputs started. The tree stage's repair ended as
  there (setup -59.2 ps on the result port's registers, a figure not traced, which global route
  brought to -1.83 ps and the closing stage met; hold +10.0 ps after 472 buffers), but its
  legalization mirrored 9,875 instances where that run mirrored 9,874, so the databases differ from
  there on. Global route held
  the same 625 nets and ended as run groute-held-inputs did, with setup -1.83 ps at one endpoint,
  hold +10.01 ps and no overflow; its second hold round put in 50 buffers where that run put in 51.
  Detailed route ended with 0 violations.
* The closing stage's own final report, from the flow's session with the slow and fast corners on
  its own extraction, reads a worst setup slack of +15.29 ps and a worst hold slack of -6.93 ps,
  the latter at ``u_replay.u_sram_b1_hi.u_macro/addr_in[0]``. The sign-off command and flat timing, one corner a
  session, read every hold check met (worst +7.6 and +5.9 ps). The difference at that pin was not
  traced.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``signoff run signoff/rcu_tile.toml --record``
     - SIGNOFF PASS, 26 checks passed: setup +5.1 ps at SS, hold +5.9 ps at FF, clock slew at TT
       41.2 ps (limit 60), cell area 3,195.02 um2, power 3.534 mW, 134,158 um of wire
   * - ``signoff run signoff/rcu_top.toml --record``
     - SIGNOFF PASS, 28 checks passed: setup +16.5 ps at SS, hold +7.6 ps at FF, clock slew at TT
       43.3 ps, port skew 25.3 ps at SS, cell area 3,071.58 um2, power 77.34 mW, 362,219 um of
       wire; DRC 0, LVS and equivalence pass
   * - flat timing
     - FLAT TIMING PASS: setup +5.1 ps at SS, hold +5.9 ps at FF, in both modes; 463.1 ps insertion
       and 51.9 ps skew at SS (356.0 and 45.0 ps at TT, 294.2 and 42.2 ps at FF); 619 engine port
       registers within 50 ps of their target at each corner (411.3 to 449.0 ps at SS, 311.6 to
       345.1 at TT, 254.2 to 286.7 at FF). Counted from the target, engine-facing setup +40.6 ps at
       SS (``res_valid`` to ``u_result_fold.port_data[73]``) and hold +42.3 ps at FF
       (``b_data[29]``); no side of the block's constraints is looser than the target
   * - IR sum, SLVT share, scan shift
     - PASS: VDD 1.565% and VSS 1.634% summed over both levels; SLVT 1.292% (tile) and 0.009%
       (top); 54 chains shift through the routed netlists
   * - testbench on the routed netlists, four-state
     - PASS: holds, results and workload; four-state, 196 cycles with no unknown control output
   * - self-tests
     - PASS: scan shift, the netlist bench and flat timing each fail on their broken copies
   * - view against flat
     - VIEW VS FLAT PASS at every corner and mode: over the worst pin of each port group, the
       tile's view lies within -0.17 and +2.25 ps of flat timing and the top's within -0.88 and
       +2.19 ps (at SS, -0.13 to +1.39 ps and -0.88 to +0.87 ps). Its self-test, views shifted by
       20 ps, fails at both levels as it must
   * - ``make signoff``
     - exit status 0

The release runs
----------------

Commit 9b84ba0 adds the figures that ``--record`` wrote to ``runs/signoff.csv``, takes the view
check's row out of ``signoff/pending`` and changes no input of a flow stage. On the same build, in a
clone at that commit beside the checkout (so that the sign-off command compares the locked limits),
the sign-off command ran once more at each level with ``--release``, side by side at ``-j 6`` each
and each into a folder of its own. ``make handoff`` wrote the hand-off views from the same clone.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``signoff run signoff/rcu_tile.toml --release``
     - SIGNOFF PASS, 28 checks passed, ``lock`` among them; mutants 29 of 30 and 20 of 20 in
       control; every recorded figure measured again within its tolerance (``record`` 17 of 17)
   * - ``signoff run signoff/rcu_top.toml --release``
     - SIGNOFF PASS, 30 checks passed, ``lock`` and ``levels`` among them; mutants 28 of 30 and 19
       of 20 in control; every recorded figure measured again within its tolerance (``record`` 18
       of 18)
   * - ``make handoff``
     - HANDOFF PASS, 41 files from a clean tree at 9b84ba0 (``release-1.5-manifest.tsv``). Against
       release 1.4's manifest, every file differs but the top's LEF

Figures against 1.4
===================

From the sign-off runs of release 1.4 (run release-1.4, runs/release-1.4.rst) and of release 1.5
(run release-1.5).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.4
     - Release 1.5
   * - tile cell area
     - 3,193.57 um2
     - 3,195.02 um2
   * - tile power at TT on the workload
     - 3.523 mW
     - 3.534 mW
   * - top cell area
     - 3,068.57 um2
     - 3,071.58 um2
   * - top power (all, with the tiles and SRAMs)
     - 77.29 mW
     - 77.34 mW
   * - setup / hold at sign-off
     - tile +5.0 / +3.5 ps, top +15.9 / +4.0 ps
     - tile +5.1 / +5.9 ps, top +16.5 / +7.6 ps
   * - flat setup / hold
     - +5.0 / +3.5 ps
     - +5.1 / +5.9 ps
   * - engine-facing slack counted from the target
     - +15.9 ps setup at SS, +30.8 ps hold at FF
     - +40.6 ps setup at SS, +42.3 ps hold at FF
   * - clock slew at TT
     - tile 39.7 ps, top 43.1 ps
     - tile 41.2 ps, top 43.3 ps
   * - flat insertion / skew at SS
     - 485.5 / 59.3 ps
     - 463.1 / 51.9 ps
   * - engine port registers at SS
     - 428.5 to 469.1 ps
     - 411.3 to 449.0 ps
   * - wire length
     - tile 134,087 um, top 358,637 um
     - tile 134,158 um, top 362,219 um
   * - SLVT share
     - tile 0.60%, top 0.01%
     - tile 1.29%, top 0.01%
   * - timing views against flat (SS, TT, FF)
     - tile -3.20 to +3.87 ps, top -0.81 to +3.69 ps; 58 tile and 2 top pin checks outside at SS
     - tile -0.17 to +2.25 ps, top -0.88 to +2.19 ps; none outside

Contents
========

``make handoff`` writes the hand-off views into ``build/handoff/`` (doc/integration.rst, Hand-off
views). They are not committed. ``release-1.5-manifest.tsv`` beside this record is the manifest
that the release build gave, generated by ``scripts/handoff.sh``, with the SHA-256 of every file
and the comment line above its header added. Its commit column names the checkout that wrote the
views, since the build results carry no commit of their own.

``rcu_top_routed_release-1.5.png`` and ``rcu_tile_routed_release-1.5.png`` are the image step's
pictures of the release build, scaled down to 800 pixels wide with ImageMagick's ``convert``.

What the release does not contain
=================================

The flow's session with the slow and fast corners times hold at SS with the fast corner's engine
offset; only sign-off judges SS hold with the slow corner's. Global routing's estimate of the top's
clock arrivals is 62 to 89 ps late of extraction at SS (measured on release 1.4's layouts), so the
global-route stage reads an engine offset that sign-off does not. The SRAMs are the kit's abstract ``fakeram_256x64``, so the top's GDS
holds them as empty cells and their power and IR figures are estimates. The closing stage relaxes
the clock roots' rule to the kit's spacing on M1 to M3 (runs/release-1.2.rst).
doc/integration.rst names what was not checked.
