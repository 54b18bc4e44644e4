=============
Release 1.2
=============

Release 1.2 is GONDOMAR-RCU with a buffer at every signal pin of the top, so that the top's timing
views hold at every pin. In release 1.1 the buffer of a north-edge input stood in the band, behind
20 to 23 fF of net across the north tile row, and an input pin in Liberty is one lumped capacitance,
so the top's views missed the bound of doc/plan.rst (Timing views) at 466 pin checks. The buffers
now stand in two strips of rows inside the top's margins, at their pins, and the long nets lie
behind them inside the top. The RTL is release 1.1's.

Release 1.2 was made from commit 43087d5: one ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12``
from a fresh clone with ``build/`` a link to an empty folder (run release-1.2) exited 0, with
SIGNOFF PASS at both levels and every project check passing, the view check at every pin of both
levels included. Commit d2de41f adds the figures that ``--record`` wrote; at that commit
``signoff run --release`` passed at both levels and ``make handoff`` wrote the hand-off views
(``release-1.2-manifest.tsv``).

Two clean builds before it, each one ``make signoff`` from a fresh clone, did not make the
release:

* Run release-1.2-a (commit c0a6f19) signed off the tile and failed the top on one check, clock
  slew at TT, at two leaf buffers of a gated clock that stood 33 and 59 um from their registers.
  Three project benches failed for want of a cell model, which was then added; the benches passed
  on its netlists.
* Run release-1.2-b (commit 9b907ec) moves such leaf buffers to their sinks. The clock slew at TT
  fell to 31.9 ps, and every check of the sign-off command and of the project passed (below), but
  ``make signoff`` still exited non-zero: ``signoff/pending`` at that commit still listed the clock
  slew, and the sign-off command fails a pending row under which nothing fails. The row was removed
  after the run, one comment in ``flow/rcu_top/cts.tcl`` was reworded, and the project's
  floorplan check and two record generators were changed (below); no other flow input changed,
  and the release build repeated this run's layouts by MD5.

What changed from 1.1
=====================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Change
   * - Port strips
     - Four rows (1.08 um) under the top's north edge and a strip 1.89 um wide along its west edge,
       clear of the tiles' 1.08 um halo, with the top grid's followpin rails (doc/plan.rst,
       Floorplan). ``flow/rcu_top/port_buffers.tcl`` buffers every signal port before the
       timing-driven placement, holds the net between each pin and its buffer so that repair
       works only behind the buffer, and places each buffer on the free site nearest its pin. The
       rest of the strips is filled with fixed tap cells.
   * - Legalization
     - Every stage legalizes through ``legalize`` (``flow/load.tcl``), which first places the port
       buffers again at their current size and renews the strips' fill, and at the top searches up
       to 100 um, so that a cell that repair puts beside a port buffer reaches the band.
   * - Scan stitching
     - The top's own chains are stitched through the port buffers of their scan ports.
   * - Closing stage
     - The clock roots keep their non-default rule, with the kit's spacing on M1 to M3 and double
       spacing from M4 up (below). Delay cells are placed at their pin rather than at their cell's
       origin, and never on a port buffer's input. The retry after DRT-1231 reroutes the pin's
       net once, reading the stage's log from the path that the flow passes; the second step
       (every signal net), which had never run, is gone.
   * - Synthesis
     - Both levels synthesize with ``SYNTH_REPEATABLE_BUILD``, so the netlists carry no source path
       (below).
   * - Checks
     - The floorplan check judges the strips: no cell there but port buffers, taps and fill, and
       each buffer within 5 um of its pin in its own strip. Continuous integration runs it on the
       placed top with a self-test on a bad input, and ``make signoff`` on the final top too. It
       traces scan chains through buffers and inverters until none is left, visiting each net
       once (the final top has a chain head behind eight).
       The view check's chip context counts the APB port, ``irq`` and chain 53 from the mean
       ``apb_pclk`` arrival at the top's APB registers instead of the ideal edge.
   * - Clock tree
     - A leaf buffer of the top's own trees that stands more than 25 um from the centre of its
       sinks is moved there before the tree is balanced (doc/plan.rst, Clocks and modes). In the
       top of run release-1.2-b that moved two leaves of the sequencer's gated clock.
   * - Constraints
     - The tile's unused ``::timing_model_view`` branches are removed; nothing timed changes.
   * - Benches
     - Scan shift, the netlist bench and four-state model the strips' three-site tap cell
       (``TAPCELL_WITH_FILLER``) as an empty cell (``scripts/physical_cells.v``).

How it was built
================

The release build (run release-1.2)
-----------------------------------

A fresh clone at commit 43087d5 ran ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` with
``build/`` a link to an empty folder, on 15 cores, from 03:55 to 07:37 (run release-1.2); the
sign-off runs ended at 07:00 and the project checks at 07:37.

* Every database of both levels, from the floorplan to ``final.odb``, is equal by MD5 to run
  release-1.2-b's, and so are the Liberty views of both levels and the view check's summary. The
  tile's final netlist, LEF and Liberty views are equal byte for byte to release 1.1's.
* The stage figures are therefore those given for release-1.2-b below and under The clock slew:
  at the top 1,318 hold buffers after the tree, 699 and 100 at global route, detailed route
  markers 6,117 to 0, and a closing stage of 7 swaps and 12 delay cells with 22, 2, 2 and 0
  markers.
* The image step's ``routed.png`` and ``port_strips.png`` of the top are equal byte for byte to
  release-1.2-b's, from which ``rcu_top_routed.png`` and ``rcu_top_port_strips.png`` were scaled.
  Scaled again from the release build, the routed picture differs from the committed one only in
  the PNG file's metadata (0 pixels differ), so the committed pictures were kept.
* The floorplan check passed on the placed and on the final top: 753 port buffers, the farthest
  1.31 um from its pin, no other cell in the strips, 6 chains of the top and 48 tile chains
  through.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``signoff run signoff/rcu_tile.toml --record``
     - SIGNOFF PASS, 27 checks passed; figures equal to release 1.1's
   * - ``signoff run signoff/rcu_top.toml --record``
     - SIGNOFF PASS, 29 checks passed: setup +7.2 ps at SS, hold +5.8 ps at FF, clock slew at TT
       31.9 ps (limit 60), port skew 22.5 ps at SS (limit 47.2), DRC 0, LVS and equivalence pass
   * - flat timing
     - FLAT TIMING PASS: setup +6.7 ps at SS, hold +6.5 ps at FF, in both modes; 483.1 ps insertion
       and 61.8 ps skew at SS; 619 engine port registers within 50 ps of their target at each
       corner (421.4 to 461.0 ps at SS)
   * - IR sum, SLVT share, scan shift
     - PASS: VDD 1.576% and VSS 1.725% summed over both levels; SLVT 1.53% (tile) and 0.00% (top);
       54 chains shift through the routed netlists
   * - testbench on the routed netlists, four-state
     - PASS: holds, results and workload (hold response 1 cycle, worst mismatch latency 10 cycles,
       32.000 products per term per cycle); four-state, 196 cycles with no unknown control output
   * - self-tests
     - PASS: scan shift, the netlist bench and flat timing each fail on their broken copies
   * - view against flat
     - VIEW VS FLAT PASS: every pin check of both levels inside the bound at SS, TT and FF in both
       modes, the tile within -0.8 and +1.9 ps and the top within -2.6 and +2.9 ps; its self-test,
       views shifted by 20 ps, fails at both levels as it must
   * - ``make signoff``
     - exit status 0

The release runs
----------------

Commit d2de41f adds the figures that ``--record`` wrote to ``runs/signoff.csv`` and changes no input
of a flow stage. On the same build, at that commit, the sign-off command ran once more at each
level with ``--release``, side by side at ``-j 7`` each and each into a folder of its own (07:37 to
08:15), which judges the bench, coverage and mutants again and compares the figures with
``runs/signoff.csv``, and ``make handoff`` wrote the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``signoff run signoff/rcu_tile.toml --release``
     - SIGNOFF PASS, 28 checks passed; mutants 29 of 30 and 20 of 20 in control; every recorded
       figure measured again within its tolerance
   * - ``signoff run signoff/rcu_top.toml --release``
     - SIGNOFF PASS, 30 checks passed; mutants 28 of 30 and 19 of 20 in control; every recorded
       figure measured again within its tolerance
   * - ``make handoff``
     - HANDOFF PASS, 41 files from a clean tree at d2de41f (``release-1.2-manifest.tsv``). Against
       release 1.1's manifest, 15 tile files have the same SHA-256 (LEF, netlists, Liberty views,
       insertion files and SDC); the tile's GDS and SPEF differ, and every file of the top is new.

The first clean build (run release-1.2-a)
-----------------------------------------

A fresh clone at commit c0a6f19 ran ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` with
``build/`` a link to an empty folder, on 15 cores, from 17:43 (run release-1.2-a).

* The tile was built again from synthesis and repeated release 1.1: the same router markers
  (6,408, 1,090, 773, 77, ...), and a final netlist, LEF and Liberty views equal byte for byte to
  1.1's. Its closing stage found no hold endpoint under its target, so it routed nothing.
* The top placed 753 port buffers, the farthest 1.31 um from its pin, with 22,821 fill cells in
  the strips. Its stages came out as in run strips-dev: 1,329 hold buffers after the tree,
  global route at -5.1 ps setup before the closing stage, detailed route markers 6,041, 783, 430,
  12 and 0. The closing stage swapped 20 cells to a faster flavour, put 17 delay cells on 16 hold
  endpoints under 5 ps, kept the rule on the 18 clock roots and routed with 27 and 0 markers.
* The floorplan check passed on the placed and on the final top.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``signoff run signoff/rcu_tile.toml --record``
     - SIGNOFF PASS, 27 checks passed; figures equal to release 1.1's
   * - ``signoff run signoff/rcu_top.toml --record``
     - SIGNOFF FAIL on ``clocks``, 28 checks passed: setup +9.6 ps at SS, hold +4.8 ps at FF, and
       clock slew at TT 63.0 ps against 60 ps at 20 of 3,232 clock pins, in both modes
   * - project checks
     - flat timing PASS; IR sum PASS; SLVT share PASS (tile 1.53%, top 0.06%); scan shift and
       four-state FAIL, because their benches have no model for ``TAPCELL_WITH_FILLER``, the
       three-site tap cell of the strips' fill (the kit's ``empty.v`` models only ``TAPCELL``);
       the netlist bench failed for the same reason. The view check passed (below). Commit 7a87a10
       gives the cell an empty model (``scripts/physical_cells.v``); the three benches, run again at
       that commit on this build's netlists (run bench-model), passed: 54 chains shift, holds,
       results and workload pass with 32.000 products per term per cycle, and four-state checks
       196 cycles

The second clean build (run release-1.2-b)
------------------------------------------

A fresh clone at commit 9b907ec ran ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` with
``build/`` a link to an empty folder, on 15 cores, from 22:18; the sign-off runs ended at 01:24.

* The tile's final netlist, database, LEF and Liberty views are equal by MD5 to release-1.2-a's,
  and so to release 1.1's.
* The top placed as in release-1.2-a (the same ``5_place.odb``). Its tree stage moved the two
  leaves, and from there the top equals run leaf-dev's by MD5 (``8_route.odb``, ``8_eco.odb`` and
  ``final.odb``), with the stage figures given below (The clock slew).
* The floorplan check passed on the placed and on the final top: 753 port buffers, the farthest
  1.31 um from its pin, no other cell in the strips, 6 chains and 48 tile chains through.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``signoff run signoff/rcu_tile.toml --record``
     - SIGNOFF PASS, 27 checks passed
   * - ``signoff run signoff/rcu_top.toml --record``
     - SIGNOFF FAIL, 28 checks passed, on ``clocks`` alone, and there on one item: ``pending/*``,
       "nothing fails under the pending row rcu_top:clocks: remove the row". Every clock item
       passed: slew at TT 31.9 ps (limit 60), port skew 22.5 ps at SS (limit 47.2). Setup +7.2 ps
       at SS, hold +5.8 ps at FF, DRC 0, LVS and equivalence pass.
   * - project checks
     - flat timing PASS (setup +6.7 ps at SS, hold +6.5 ps at FF; 483.1 ps insertion and 61.8 ps
       skew at SS; engine port registers 421.4 to 461.0 ps at SS, 0 outside); IR sum PASS
       (1.576% VDD, 1.725% VSS); SLVT share PASS (tile 1.53%, top 0.00%); scan shift PASS
       (54 chains); netlist bench PASS (holds, results and
       workload, 32.000 products per term per cycle, latency 10 cycles, hold response 1); four-state
       PASS (196 cycles); self-tests PASS; view check PASS (0 problems; tile -0.8 to +1.9 ps,
       top -2.6 to +2.9 ps) with its self-test
   * - ``make signoff``
     - exit status 2, from the top's sign-off run alone

The release steps, tried on run release-1.2-b
---------------------------------------------

So that the release build meets no surprise in its last steps, they were tried on run
release-1.2-b's build (run release-steps-trial), in a clone at commit ef27ec5 (the pending row
removed) with ``build/`` linked to that build and the figures that the build's ``--record`` had
written put into ``runs/signoff.csv``, uncommitted. These are trials, not the release, and
``runs/signoff.csv`` keeps release 1.1's figures.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``signoff run signoff/rcu_tile.toml --release -j 4``
     - SIGNOFF PASS, 28 checks passed; mutants 29 of 30 and 20 of 20 in control
   * - ``signoff run signoff/rcu_top.toml --release -j 4``
     - SIGNOFF PASS, 30 checks passed; mutants 28 of 30 and 19 of 20 in control; every recorded
       figure measured again within its tolerance
   * - ``make handoff`` into a folder of its own
     - HANDOFF PASS, 41 files. Against release 1.1's manifest, 15 tile files have the same SHA-256
       (LEF, netlists, Liberty views, insertion files and SDC); the tile's GDS and SPEF differ, and
       every file of the top is new.

The clock slew
==============

In run release-1.2-a the clock slew at TT was 63.0 ps, against the limit of 60 ps, at 20 of 3,232
register clock pins. All 20 are sequencer registers on two leaves of the sequencer's gated clock,
``clknet_2_0__leaf_u_replay.u_sequencer.frozen_clk`` (``a_read_clear`` at 63.0 ps, with
``a_read_address``, ``a_read_half``, ``a_read_valid``, ``row``, ``panel``, ``group`` and
``void_block``) and ``clknet_2_1__leaf_u_replay.u_sequencer.frozen_clk`` (``a_read_panel`` at
61.4 ps, with ``a_read_address``, ``a_read_complete``, ``a_read_row``, ``group`` and ``row``). This was read
pin by pin in OpenSTA on the release-1.2-a layout with the sign-off command's TT SPEF and the
functional constraints (run leaf-trace); no other register clock pin was over 50 ps.

The tree builder had set both leaves, ``BUFx12f``, at their branch point near the centre gap,
(139.8, 154.2) and (139.9, 156.6) um, while their 24 registers stand at x 97 to 103 um and
y 132 to 141 um, beside the A SRAM pairs. The first leaf also drives a dummy load of the tree
builder (``clkload21``, ``INVx3``) beside itself. On the placed top after the tree, the two leaves stood
32.8 and 58.8 um (x plus y) from the centre of their sinks' bounding box; every other one of the
203 leaves of the top's own trees stood within 23.3 um of it. In release 1.1 ``a_read_clear``
stood at (110.6, 149.3) um, on a leaf of the same tree, and the slew passed.

Commit 9b907ec moves a leaf buffer that stands more than 25 um from the centre of its sinks to that
centre, right after the tree builder, before the tree is balanced and legalized
(``flow/rcu_top/cts.tcl``, ``leaf_buffer_reach`` in ``flow/rcu_top/settings.tcl``). The 25 um lies
between the 23.3 um of the farthest leaf whose registers stayed under 50 ps and the 32.8 um of the
nearer failing leaf.

Run leaf-dev built the top with that commit from the development build's placed top, which equals
release-1.2-a's by MD5, at 4 threads through the closing stage and the finish, on release 1.1's
tile views, which release-1.2-a's and release-1.2-b's equal:

* The tree stage moved exactly the two leaves, by 32.8 and 59.0 um. The second now stands among
  its registers at (98.8, 138.8) um. The first stands at (118.0, 146.1) um, half way, because the
  centre of its sinks counts the dummy load, which stayed where it was. After the stage no leaf
  stood more than 23.3 um from its sinks' centre, and the slack after the tree was the same as in
  release-1.2-a, +5.32 ps setup and +11.00 ps hold.
* Global route read +2.64 ps setup and +10.34 ps hold after its repair, against -5.14 and +8.59 ps
  in release-1.2-a. Hold repair put in 1,318 buffers after the tree (1,196 endpoints), and 699 and
  100 at global route.
* Detailed route ended with 0 markers (6,117, 698, 423, 19, 3, 3, 2, 0). The closing stage swapped
  7 cells, put 12 delay cells on 12 hold endpoints under 5 ps, kept the rule on the 18 clock roots
  and routed with 22, 2, 2 and 0 markers. The flow's final report gave +7.22 ps setup and +5.67 ps
  hold.
* On the routed top with the closing stage's extraction (``8_eco.spef``) the worst register clock
  slew at TT was 31.9 ps, at ``a_read_clear``.

Run release-1.2-b then built the same top from a fresh clone: its routed top equals leaf-dev's by
MD5 (``8_route.odb``), though it ran at 12 threads, and the sign-off command read 31.9 ps at TT,
0 of 3,232 pins over.

The build from any checkout path
================================

The synthesis netlists of 1.1 carried the checkout path in their ``src`` attributes (3,127 in the
tile's, 2,224 in the top's). Run path-check synthesized both levels at commit 312e930's tree
(e1bff76, equal to that of ad85076) in two clones, ``/work/pa`` and
``/var/tmp/gondomar/deeper/checkout/pb``, the top on release 1.1's tile views, with ORFS's own
synthesis target at four threads:

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Level
     - SHA-256 of ``1_2_yosys.v``, both clones
     - Equal
   * - ``rcu_tile``
     - 26ccac91086cc10034ccb446a1cbd232306d87d0e4eb6311baeb7cbc5dd230b5
     - yes
   * - ``rcu_top``
     - 58fa9c15696a657ce116d4c06fc3c8a8333dc730093c78c9d1822dad600e5034
     - yes

Neither netlist names either checkout. The canonical RTLIL, SDC copies, ``clock_period.txt`` and
``mem.json`` are equal too. The top's netlist keeps 172 ``src`` attributes that name Yosys's own
``techmap.v``, which the techmap step adds after the attributes are stripped; they follow where
Yosys is installed, not the checkout. With all ``src`` lines removed, both netlists equal release
1.1's, so the logic did not change. The synthesis logs still name the checkout.

The clock roots' non-default rule
=================================

The tree builder gives its 18 root nets a rule of twice the minimum spacing (18 nm to 36 nm on M1 to
M3, 24 to 48 on M4 and M5, 32 to 64 on M6 and M7), which on ASAP7 is one track pitch; the rule was
read from release 1.1's routed top. In the router's source (``FlexGC_main.cpp``,
``checkMetalSpacing_prl``) a wire of a net with such a rule must keep the rule's spacing unless it
is tapered, and the first route tapers the pin access of these nets. The writer stores a tapered
wire without its rule (``io.cpp``, ``updateDbConn``; the DEF of 1.1's routed top shows every M1
via and M2 segment at these nets' pins as ``TAPER``), but the reader never marks a read-back wire
as tapered. A later route therefore judges that pin access at double spacing against rails and
neighbours 18 nm away, which is what 1.1's 36 markers were: M1 and M2, at cell pins of these nets.
This was read in the stored public source, which may differ from the installed build in detail,
and was not reproduced by itself: two trial routes on a copy were stopped at 20% of their first
iteration to stay within the hour set for the question (run ndr-read).

The closing stage now sets the rule's spacing on M1 to M3, where the clock roots only reach their
pins, to the kit's minimum, and keeps the double spacing from M4 up, where they run. On the rebuilt
top (run strips-dev) the stage routed with 27 and then 0 markers, with the rule on all 18 nets.
doc/plan.rst (Clocks and modes) states it.

What the work met
=================

The top was built on release 1.1's tile views while the strips were developed (run strips-dev,
8 threads, the tile's layout being unchanged). Each of these stopped a stage and was fixed at its
cause:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - What stopped
     - Cause and fix
   * - 179 port registers of the north ports not legalized (DPL-0036)
     - Global placement leaves them over the north tiles, as it did in 1.1, and the legalizer's
       window of 100 rows met only the strip. The top's legalizations search 100 um.
   * - Port buffers reported outside rows (DPL-0004) under placement blockages
     - The check counts a fixed cell inside a blockage as out of its row. Blockages replaced by
       fill.
   * - A fence region (``EXCLUSIVE``) for the port buffers: DPL-0017
     - The legalizer could not place a group cell; dropped for fill.
   * - ``RSZ-3006`` with the port buffers set ``dont_touch``
     - Repair then cannot buffer ahead of an output's buffer. Only the port's own net is held.
   * - 385 overlaps after hold repair, fill laid over new cells
     - The legalizer treats filler cells as free space, and hold repair put its cells on the port's
       side of the buffer, where they became the port's first cell. The fill is tap cells, and
       the net between pin and buffer is held.
   * - Two of 17 delay cells of the closing stage not legalized
     - A delay cell on a tile's input started at the tile's origin. Delay cells start at their pin.
   * - Closing stage could touch deleted cells
     - Its list of cells to restore held the strips' fill, which ``legalize`` renews. It calls the
       legalizer directly.
   * - Floorplan check on the final top: chain 48 open
     - The chain's first flop sits behind its port buffer and seven hold buffers, beyond the check's
       limit of eight. The limit was raised to 32, and commit 217b9e7 replaced it with a walk
       that follows buffers and inverters until none is left.

Clean builds started at 9ad44cc, acc7927, 220d476 and 9d135cf were stopped by hand when one of
these was found in the development build, before their top was built; none is a release run.

Figures against 1.1
===================

From the sign-off runs of release 1.1, of run release-1.2-a and of release 1.2 (run release-1.2),
and the flow's reports. Run release-1.2-b built the same layouts as release 1.2, equal by MD5, and
its figures are the same.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Release 1.1
     - Run release-1.2-a
     - Release 1.2
   * - top setup slack, SS
     - +13.4 ps
     - +9.6 ps
     - +7.2 ps
   * - top hold slack, FF
     - +6.4 ps
     - +4.8 ps
     - +5.8 ps
   * - top clock slew, TT
     - within 60 ps
     - 63.0 ps at 20 pins (fail)
     - 31.9 ps
   * - top cell area (sign-off)
     - 3,240.65 um\ :sup:`2`
     - 3,194.2 um\ :sup:`2`
     - 3,193.7 um\ :sup:`2`
   * - top wire length
     - 357,241 um
     - 361,890 um
     - 361,518 um
   * - top power at TT, workload
     - 81.8 mW
     - 81.9 mW
     - 81.9 mW
   * - hold buffers after the tree
     - 1,510 (1,183 endpoints)
     - 1,329 (1,198 endpoints)
     - 1,318 (1,196 endpoints)
   * - hold buffers at global route, two rounds
     - 640 and 223
     - 667 and 123
     - 699 and 100
   * - closing stage
     - 68 cells swapped, 8 delay cells
     - 20 cells swapped, 17 delay cells
     - 7 cells swapped, 12 delay cells
   * - port buffers (final)
     - 752, in the band; 362 ports met a hold buffer first
     - 753, at their pins: 746 BUFx4 (L), 5 BUFx4 (R), 2 BUFx16f
     - 753, at their pins: 744 BUFx4 (L), 7 BUFx4 (R), 2 BUFx16f
   * - top pin capacitance at SS, tap, result and scan inputs
     - up to 30.5 fF
     - 0.59 to 0.65 fF (``res_valid`` 2.35)
     - 0.59 to 0.66 fF (``res_valid`` 2.32)

Against 1.1, the top of release 1.2 has 192 fewer hold buffers after the tree and 64 fewer
at global route. Hold repair no longer puts cells between a pin and its port buffer, because the
net there is held, so the 362 hold buffers that stood first at 1.1's ports are gone and their delay
lies behind the buffers. The cell area is 47 um\ :sup:`2` smaller and the power 0.1 mW higher.
The pin capacitances are read from the SS view by ``scripts/pin_capacitance.py``; an earlier
version of this record gave 0.67 fF as the top of release-1.2-a's range, where the script reads
0.653 fF from that view.

Views
=====

The view check of release 1.2 (run release-1.2), on its layouts and the sign-off command's SPEF,
passed, as that of run release-1.2-b had on the same layouts: every pin check of both levels lies
inside the bound at SS, TT and FF in both modes, the tile within -0.8 and +1.9 ps and the top within
-2.6 and +2.9 ps. The top's tap, result, step and scan inputs, 466 checks outside the bound in 1.1,
are within -2.3 and +2.5 ps. The closest check to the bound is the hold of ``scan_out`` at SS in
shift mode, 2.9 ps optimistic against 3 ps (+2.55 ps in run release-1.2-a, whose view check gave the
tile -0.8 to +1.5 ps and the top -2.4 to +2.6 ps). That pin, ``scan_out[40]``, is chain 4 of
``u_tile6``, and the top's view is written on the tile's views, so their errors add up. In the
check's tables the pin's hold figure at SS is 313.09 ps with the top's view, 311.24 ps with the
tile's view of ``u_tile6/scan_out[4]`` and 310.19 ps flat: 1.05 ps of the difference is the tile's
view and 1.85 ps the top's own (doc/integration.rst gives TT and FF). Where the top's part arises
was not traced. The tables are in doc/integration.rst (How the views were checked), printed by
``scripts/view_tables.py`` from the check's summary. The APB context counts from the mean
``apb_pclk`` arrival, which the check measured at 68.0, 51.7 and 42.4 ps at SS, TT and FF.

.. image:: rcu_top_port_strips.png

The northwest corner of the routed top of release 1.2 (the image step's ``port_strips.png``, scaled
down, fill cells hidden): the west strip runs up the left edge and the north strip along the top,
with the port buffers among the fill, the north tile ``u_tile0`` below and right, and the power
straps over all.

Contents
========

``make handoff`` writes the hand-off views into ``build/handoff/`` (doc/integration.rst, Hand-off
views). They are not committed. ``release-1.2-manifest.tsv`` beside this record is the manifest
that the release build gave, generated by ``scripts/handoff.sh``, with the SHA-256 of every file.
Its commit column names the checkout that wrote the views, since the build results carry no commit
of their own.

What the release does not contain
=================================

The SRAMs are the kit's abstract ``fakeram_256x64``, so the top's GDS holds them as empty cells and
their power and IR figures are estimates. The closing stage relaxes the clock roots' rule to the
kit's spacing on M1 to M3 (above). The top's view of ``scan_out`` holds within 0.1 ps of the
bound at SS in shift mode (above). doc/integration.rst names what was not checked.
