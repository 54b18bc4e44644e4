================================
GONDOMAR-RCU integration notes
================================

One GONDOMAR-RCU sits beside each matrix engine, 144 in the accelerator. It shares the engine's
clock spine and observes its panel-load taps, step stream, hold and result port, all on the north
edge, and it answers on the mismatch port on the same edge. APB, the interrupt, scan and both
resets are on the west edge, and ``clk`` at the southwest corner. The ports and their rules are
given in the GONDOMAR-RCU interface specification.

Clocks and insertion
====================

``clk`` must reach the pin at the southwest corner, where the chip's spine delivers it for the
engine. Inside the block it runs about 440 um to the farthest tile, with at most 600 ps of
insertion and 100 ps of skew from that pin to every flop. ``apb_pclk`` is asynchronous to
``clk``.

The input budgets (380 ps on the taps and result port, 420 ps on the step stream and hold) and the
output budget of 470 ps on the mismatch port count from the clock arrival at the port registers of
both sides. The engine's port registers must therefore be clocked at the insertion given below,
counted from the arrival of ``clk`` at the block's pin. The block's own port registers are held to
the same figures. They are the first registers behind the taps, the step stream, ``step_hold`` and
the result port, and the registers that drive the mismatch port (611 in all).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Corner
     - Target (ps)
     - Tolerance (ps)
   * - SS (0.63 V, 100 C)
     - 444
     - 50
   * - TT (0.70 V, 25 C)
     - 342
     - 50
   * - FF (0.77 V, 0 C)
     - 284
     - 50

The target at each corner is the middle of the range over which the block's own port registers
are clocked in the flat timing of the second pass (417 to 471 ps at SS, 317 to 366 ps at TT and
260 to 308 ps at FF, runs/closure-second-pass.rst). The first targets (420, 320 and 264 ps) were
the mean register arrival of the first pass, whose tile views had been written without wire
parasitics, and six port registers of the second pass lay up to 0.9 ps outside them at SS. The
tolerance is half the skew limit, so that an engine port register and a block port register that
both meet it are never more than 100 ps apart. Each side counts its budgets from the target, and a
register clocked off the target takes the difference out of its own side's share of the cycle.

The figures are kept once, in ``constraints/rcu_top.engine.tcl``, for the top's clock tree script
and the flat timing check, which fails where a block port register lies outside the tolerance.
The top's tree centres the band's registers on the tiles' flops and reports that centre against
the target. If the engine cannot meet the figures, its own replace them there, and the top's tree
is rebuilt towards them under the 600 ps cap and timed again.

Port budgets
============

The budgets of the taps, the result port, the step stream and hold and the mismatch port count from
the engine target of the table above at each corner: an input's from the engine register that
launches it, an output's from the engine register that captures it. The APB and scan budgets count
from the mean arrival of their clock at the block's own registers, since no target is agreed for
them. The block's constraints place every budget at the register nearest the mean clock arrival and
move each engine-facing one to the target wherever that is tighter. Flat timing reports every
engine-facing path counted from the target at each corner and mode, and fails where one misses or
where the block's constraints time one looser than the target. The block assumes a BUFx4 (LVT)
driving each input and a 10 fF load on each output. Every signal port but the clocks meets exactly
one buffer inside the block, placed at the pin (doc/plan.rst, Floorplan), so that an input presents
one buffer input and a short net, and an output is driven by one buffer beside it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Outside the block, max (ps)
     - Outside the block, min (ps)
     - Clock
   * - ``a_*``, ``b_*``, ``res_*``
     - 380
     - 0
     - ``clk``
   * - ``step_*`` (``step_hold`` included)
     - 420
     - 0
     - ``clk``
   * - ``mis_*``
     - 470
     - 0
     - ``clk``
   * - APB inputs and outputs, ``irq``
     - 5,000 (half the period)
     - 0
     - ``apb_pclk``
   * - ``scan_in``, ``scan_out`` (shift mode)
     - 1,600 (0.4 of the 4 ns period)
     - 0
     - ``clk`` (chains 0 to 52), ``apb_pclk`` (chain 53)
   * - ``rst_n``, ``apb_presetn``
     - one period of their own clock, no hold check
     - \-
     - asynchronous

The pin capacitances of the top's views as built (SS view, run release-1.2) are below, as
``scripts/pin_capacitance.py`` reads them from the view. Every output is driven by its own buffer
(``BUFx4``) beside the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Inputs
     - Capacitance (fF)
     - First cell
   * - ``a_*``, ``b_*``, ``step_*``, ``res_*`` (but ``res_valid``), ``scan_in``, APB, ``rst_n``,
       ``apb_presetn``, 623 pins
     - 0.59 to 0.66
     - its own ``BUFx4`` at the pin
   * - ``res_valid``, ``scan_en``
     - 2.32, 2.25
     - its own ``BUFx16f``, which repair chose for their fan-out
   * - ``clk``, ``apb_pclk``
     - 8.82, 6.85
     - the clock tree's root, without a port buffer
   * - ``a_scale``, ``b_scale``, ``apb_paddr[1:0]``, ``apb_pwdata[4]``, 19 pins
     - 0
     - none, since the logic does not read them

Engine obligations
==================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Subject
     - Rule
   * - arming
     - Software arms the checker only while the engine and its DMA are idle, and writes the
       GEMMs' ``JOB`` entries after the arming write has ended. The first transfers after arming
       are beat 0 of a panel on each tap, the first step of a block and result beat 0.
   * - fills
     - Every fill is a whole panel of 512 beats in the stated beat order, with K padded to a
       multiple of 128 by zero elements. Beat 511 of both operands of a panel comes at least one
       cycle before the panel's first step.
   * - refill
     - A panel buffer is refilled no earlier than the cycle after the last step of its panel.
       A refill at one beat a cycle from that cycle keeps the steps at full rate.
   * - B lead
     - B beat 255 of a panel comes at least 40 unheld cycles before the panel's first step, or at
       least two cycles before the first step of the preceding panel's last group. Cycles in which
       ``step_hold`` is high do not count. The checker itself needs 32 unheld cycles after the lo
       half is written (a lead of 34 without holds), and the rest is margin.
   * - steps
     - Steps follow the group and row order of the block with ``step_first`` and ``step_last``
       exact, and no step is presented together with ``step_hold``.
   * - results
     - Beats come in the fixed order (beat b is row b / 4, columns 8 (b mod 4) to
       8 (b mod 4) + 7), INT8 words sign-extended to 48 bits, each within its window.
   * - hold
     - The engine's commit is frozen by the same ``step_hold``, because the mismatch bound of
       16 cycles counts only unheld cycles.
   * - mismatch port
     - The port has no back-pressure. An event is one cycle of ``mis_valid``, and the engine
       squashes the write-back of every output that it names.

Scan
====

The block is full scan with 54 chains of at most 700 flops, shifted at 250 MHz on both clocks
with ``scan_en`` high. ``scan_in[6t+c]`` and ``scan_out[6t+c]`` are chain c of tile t
(t = 0 to 7, c = 0 to 5), bits 48 to 52 the top's ``clk`` chains and bit 53 its ``apb_pclk``
chain. No chain crosses between clock domains. Every flop of a chain inverts the shifted data,
and the chain lengths are handed over with the scan reports. ``scan_en`` also enables every clock
gate, so the chip's test controller must hold it low in functional operation. The scan ports are
timed only in shift mode, with 0.4 of the 4 ns period outside the block at each end, so the chip
may leave ``scan_in`` at any value and need not time ``scan_out`` while ``scan_en`` is low.

Resets
======

``rst_n`` and ``apb_presetn`` are active low and asynchronous at the pins, and the block
synchronizes each in its own domain, where it is released at the third edge of that domain's
clock. ``rst_n`` must stay low for at least 40 ``clk`` cycles and 3 ``apb_pclk`` cycles, and
``apb_presetn`` for at least 4 ``apb_pclk`` cycles and at least 10 ``clk`` cycles. Either can be
applied alone.

After every core reset, software must arm the checker again with the engine idle, because a core
reset leaves it disarmed. Core registers answer with ``pslverr`` until the APB side has seen the
release, up to about three ``apb_pclk`` cycles after it, so software either waits that long or
retries. An APB reset alone leaves checking undisturbed. It abandons the access in progress, and
a write to a core register in that access may or may not have taken effect, but never twice.

SRAM power
==========

The top holds eight ``fakeram_256x64`` in four back-to-back pairs in the band across the middle
of the die. Each SRAM is taken at 5.0 mW in the IR analysis (its Liberty's 2.98 mW and the
specification's 2 mW added). The block's M8 and M9 mesh has a pitch of 12 um and is fed from bumps
where an M9 and an M8 strap of one rail cross. The chip's bump plan must give the block 27 bumps a
rail on that grid (doc/plan.rst, Power): a pair over every SRAM, one pair in each gap between SRAM
pairs and two pairs over every tile. The static IR budget of 3% per rail is split as 0.3% in a tile
and 2.7% at the top, measured from the bumps, so the drop outside the block is not part of it.
Figures that rest on the abstract SRAM model are estimates.

Power and IR drop
=================

At TT, on the testbench's sustained workload at full rate, the block takes 81.9 mW (run
release-1.2, the sign-off command's power check at both levels). The eight SRAMs take 39.9 mW, each
at its Liberty's 2.98 mW plus the specification's 2 mW, the eight tiles 30.8 mW (3.85 mW each, from
the tile's own run) and the top's logic and clock 11.2 mW. The figure leaves out glitch power,
since the activity comes from a run without cell delays, and the SRAM part rests on the abstract
model. Static IR drop from the bumps is 0.213% on VDD and 0.198% on VSS inside a tile against its
0.3% share, and 1.363% and 1.528% at the top against 2.7%. Added per rail, the worst tile point
and the worst top point give 1.576% and 1.725% against the 3% budget (``scripts/ir_sum.py``).

Hand-off views
==============

Both levels are handed over as the views below. ``make handoff`` takes them from the final build
results into ``build/handoff/``, which is never committed, and runs no stage of the flow. The
results must therefore be complete beforehand, from ``make signoff``, which writes the views of
both levels. Another build folder can be named with ``HANDOFF_BUILD``.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - View
     - Contents
     - Corners and modes
   * - GDS
     - ``rcu_tile`` alone, and ``rcu_top`` with the tile's layout merged in and the SRAMs as empty
       cells
     - \-
   * - LEF
     - Abstract of each level
     - \-
   * - Liberty
     - Timing view of each level (the plan, Timing views), written in a session with one
       corner. Its header states the corner, mode, derates and parasitics and what it leaves out.
     - ``rcu_tile``: SS, TT and FF, both modes in one view. ``rcu_top``: SS, TT and FF, func and
       shift.
   * - insertion
     - Range of the late clock arrival at the level's registers, written with its Liberty
     - as the Liberty
   * - netlist
     - ``<level>.v`` without fill and tap cells, ``<level>_physical.v`` with them
     - \-
   * - SPEF
     - Extraction of the sign-off run of each level
     - SS, TT and FF
   * - SDC
     - Effective constraints of each level
     - func and shift at SS, TT and FF

The constraint files of the project source a common file and the sign-off helper, which places
every port budget at the register nearest the mean clock arrival, and the common file moves the
engine-facing budgets to the engine target where that is tighter. The hand-off carries instead the
constraints that result, written by OpenROAD after it has read the level's final database with the
sign-off parasitics of one corner, as each sign-off timing session does. The reference register can
therefore differ between corners. The session reads the sign-off run's own copies of the kit
libraries where it keeps them. With the kit's copies, OpenSTA passes no clock edge through an ICG
held enabled, so in shift mode the registers behind the clock gates would drop out of the mean
arrival and the budgets would move to another register. Every file begins with
``set_units -time ps -capacitance fF``, since its values are in the units of the ASAP7 libraries.
The kit has one set of RC rules, so the three SPEF files of a level hold the same extraction.

``build/handoff/MANIFEST.tsv`` lists every file with its level, kind, corner, mode, SHA-256, the
commit checked out when the hand-off was written, whether tracked files differed from that commit
(``dirty``), and the build file or constraint file it came from. The build results carry no commit
of their own, so the hand-off must be written from the checkout that built them. The command fails,
and writes no manifest, when any expected file is missing or empty, when the layout that a
sign-off run extracted differs from the level's final database, or when the die or a signal pin of
a level's abstract differs from its final layout. The views of a level are written together, so the
abstract stands for its Liberty and insertion files in that comparison. A corner is never skipped.

How the views were checked
--------------------------

The sign-off command compares each level's layout with its netlist, rule deck and constraints, and
reads the top with the tile's LEF, GDS and Liberty at SS, TT and FF. ``make view-vs-flat`` compares
every Liberty view with flat timing of both routed netlists on the sign-off parasitics, at SS, TT
and FF in functional and shift mode, against the bound of the plan (Timing views): at most 10 ps
less slack through the view than flat, and at most 3 ps more, on every setup and hold check.

* The tile's view is read inside the routed top, and the slack of every tile boundary pin of the
  eight copies (``hold``, ``rst``, step, B-load, result and scan inputs, event and scan outputs)
  is compared with the worst slack of the tile's first cells (inputs) or of the top's loads
  (outputs) in flat timing.
* The top's view is read as the only cell of a wrapper with the top's ports and no wires, and the
  slack at every port is compared with flat timing of the routed top.
* Both sessions of a level read ``constraints/rcu_top.context.sdc``, which sets the chip's side of
  the ports as assumed above: a BUFx8 driving each clock, a BUFx4 driving every other input,
  10 fF on every output, and the ``clk`` budgets counted from the engine target at the corner.
  The APB ports, ``irq`` and scan chain 53 count theirs from the mean ``apb_pclk`` arrival at the
  top's registers. A first session measures it at each corner and mode in the routed top with the
  tile's views and the sign-off SPEF, and every session reads that figure, because the top's view
  hides the registers. The block's own constraints place the budgets at the register nearest the
  mean clock arrival before moving them to the target, and that register is not the same when the
  tiles' registers are hidden in their views.
* Reconvergence credit is off in both sessions, as it is when the views are written.

The figures below come from the view check of run release-1.5 (runs/release-1.5.rst), on its
layouts and the sign-off command's SPEF. A difference is view minus flat, so a positive one is
optimistic. The first table of a level gives, for each group of pins, the lowest and the highest
difference at the group's worst pin over the six corners and modes, and the number of pin checks
outside the bound in all of them. The second gives the same by corner and mode.
``build/checks/view_vs_flat/summary.tsv`` holds every group at every corner and mode, and
``scripts/view_tables.py`` prints the tables from it.

Release 1.1's views (run view-vs-flat-c) held the tile within -0.9 and +1.9 ps and missed the bound
at 466 pin checks of the top's tap, result and scan inputs, whose nets then ran 20 to 23 fF behind
the pin (hold up to 13.9 ps optimistic). With the buffers at the pins, release 1.2's views held
every check inside: the tile within -0.8 and +1.9 ps, the top within -2.6 and +2.9 ps. The top's
closest check to the bound was the hold of ``scan_out`` at SS in shift mode, 2.9 ps optimistic
against 3 ps; run release-1.2-a read +2.55 ps there (tile -0.8 to +1.5 ps, top -2.4 to +2.6 ps). The worst pin,
``scan_out[40]``, is chain 4 of ``u_tile6``, and the top's view of it is written on the tile's
view, so the two views' errors add up: at SS the tile's view of ``u_tile6/scan_out[4]`` is
1.05 ps optimistic against flat timing of the same path, and the top's own part is 1.85 ps (at TT
0.82 and 1.65 ps, at FF 0.55 and 1.24 ps), as read from the check's tables. The top's part is
the clock port's net, which runs unbuffered from the pin at the southwest corner to the first
trunk buffer in the band. The view counts that wire's delay in its clock-to-output arcs and its
capacitance in its clock pin, so a chip's driving cell sees the whole capacitance lumped and the
wire's delay comes on top, where flat timing has the driver see the RC net. Main now puts the
trunk's first buffer at the pin, and in run release-1.3-c, a build of main that was not released,
the top's worst ``scan_out`` hold at SS in shift mode read +2.08 ps, the top's views -1.31 to
+2.08 ps and the tile's -2.11 to +2.80 ps (runs/area-power-1.3.rst, Run release-1.3-c).

In release 1.4 (run release-1.4) the same error came from the tile's own clock port: its root
buffer stood at the tile's centre with its input on the port's net, 38 um from the pin, and the
tile's view read its clock 2.0 to 3.1 ps late of flat timing (median over the pins), so that at SS
58 of the tile's pin checks and 2 of the top's ``scan_out`` hold checks lay over the bound, the worst
at +3.87 ps. Since release 1.5 a buffer at the tile's clock pin drives the root buffer, so that the
pin's net is a stub, and in release 1.5 the tile's view lies within -0.17 and +2.25 ps of flat
timing and the top's within -0.88 and +2.19 ps, every pin check inside the bound (the tables
below).

``rcu_tile`` (eight copies, 1,672 pins):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins
     - Setup (ps)
     - Hold (ps)
     - Pin checks outside

   * - ``bload_*``
     - +0.1 to +0.4
     - +0.1 to +0.2
     - none
   * - ``cev_*``
     - +0.2 to +1.2
     - -0.1 to +1.0
     - none
   * - ``hold``
     - +0.0 to +0.1
     - -0.1 to +0.0
     - none
   * - ``parity_error``
     - +0.1 to +0.3
     - -0.1 to +1.0
     - none
   * - ``res_*``
     - -0.0 to +0.4
     - +0.0 to +0.2
     - none
   * - ``rev_*``
     - +0.2 to +1.7
     - -0.2 to +1.4
     - none
   * - ``rst``
     - -0.1 to +0.2
     - -0.0 to +0.1
     - none
   * - ``step_*``
     - -0.1 to +0.4
     - +0.0 to +0.2
     - none
   * - ``scan_in``
     - -0.0 to +0.2
     - +0.1 to +0.2
     - none
   * - ``scan_out``
     - +1.0 to +2.2
     - -0.0 to +0.6
     - none

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 38

   * - Corner
     - Mode
     - Setup (ps)
     - Hold (ps)
     - Pin checks outside

   * - SS
     - func
     - +0.0 to +0.7
     - -0.1 to +1.4
     - none
   * - SS
     - shift
     - +0.0 to +1.0
     - -0.1 to +1.4
     - none
   * - TT
     - func
     - -0.1 to +1.5
     - -0.1 to +0.6
     - none
   * - TT
     - shift
     - -0.1 to +2.0
     - -0.1 to +0.6
     - none
   * - FF
     - func
     - -0.1 to +1.7
     - -0.2 to +0.2
     - none
   * - FF
     - shift
     - -0.1 to +2.2
     - -0.2 to +0.2
     - none

``rcu_top`` (772 ports):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins
     - Setup (ps)
     - Hold (ps)
     - Pin checks outside

   * - ``a_*``
     - -0.0 to +0.0
     - -0.1 to -0.0
     - none
   * - APB inputs
     - +0.4 to +0.7
     - -0.8 to -0.6
     - none
   * - APB outputs, ``irq``
     - -0.9 to -0.6
     - +0.5 to +0.7
     - none
   * - ``rst_n``, ``apb_presetn``
     - -0.1 to -0.0
     - \-
     - none
   * - ``b_*``
     - -0.0 to +0.0
     - -0.1 to -0.0
     - none
   * - ``mis_*``
     - -0.4 to +0.0
     - +0.0 to +0.3
     - none
   * - ``res_*``
     - -0.1 to +0.0
     - -0.1 to +0.0
     - none
   * - ``step_*``
     - -0.0 to +0.1
     - -0.1 to -0.0
     - none
   * - ``scan_in``
     - +0.4 to +0.6
     - +0.0 to +0.2
     - none
   * - ``scan_out``
     - +0.9 to +2.2
     - +0.5 to +0.7
     - none

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 38

   * - Corner
     - Mode
     - Setup (ps)
     - Hold (ps)
     - Pin checks outside

   * - SS
     - func
     - -0.9 to +0.7
     - -0.8 to +0.7
     - none
   * - SS
     - shift
     - -0.9 to +0.9
     - -0.8 to +0.7
     - none
   * - TT
     - func
     - -0.8 to +0.5
     - -0.7 to +0.6
     - none
   * - TT
     - shift
     - -0.8 to +1.9
     - -0.7 to +0.6
     - none
   * - FF
     - func
     - -0.6 to +0.4
     - -0.6 to +0.5
     - none
   * - FF
     - shift
     - -0.6 to +2.2
     - -0.6 to +0.5
     - none

What a view leaves out
----------------------

* Paths that stay inside the block, power and noise.
* Uncertainty and reconvergence credit, which the reader adds.
* The resistance of a net behind an input pin. The pin is one capacitance and its checks are
  taken from an ideal edge at the pin, so a driver outside would read a long net there as a
  lumped load. Every signal input of the top therefore meets its buffer next to the pin, and the
  long nets across the north tile row lie behind it, inside the checks. The tile's input nets are
  short, and its views meet the bound without that.

What was not checked
====================

- The SRAMs are the kit's abstract ``fakeram_256x64``. Their timing has one typical view, derated
  10% each way, and their power and layout are placeholders, so the power and IR figures near them
  are estimates.
- The kit has one set of RC rules. The three SPEF files of a level hold the same extraction, and no
  RC corner was analysed.
- No dynamic IR drop, electromigration (the kit states no current limits), crosstalk or noise
  analysis was run.
- Power comes from a zero-delay simulation, so glitch power is left out.
- The result beat order is assumed to be the engine's, as the design review states in row S6.
- Scan was checked by shifting every chain through the routed netlists. No ATPG pattern set or
  fault coverage figure was produced.
