=======================================
Timing views against flat timing (1.1)
=======================================

Release 1.0 wrote the timing views with OpenSTA's ``write_timing_model`` and patched its input
checks. Read through those views, the top saw the tile's inputs up to 28 ps pessimistic on setup
and 21 ps on hold, and the event outputs 22 to 25 ps optimistic on hold at SS and 10 to 12 ps at
FF. The check that compared them took its allowances from the run that it judged. This record
traces each difference to its cause, describes the views that replace them and gives the figures
of the new check.

Trace
=====

The traces were taken on the release 1.0 build (commit 654ab7f) with the sign-off command's own
SPEF: ``rcu_tile`` alone in ``sta`` with its functional constraints and no driving cell, and the
release 1.0 tile view ``rcu_tile_slow.lib`` beside it. Path reports were read for ``cev_valid``,
``cev_row[0]`` and ``step_a[20]``, late and early, with and without the derates.

Event output, late path at SS, tile alone, derates in place (``report_checks -to cev_valid``)::

   28.5   37.9   31.1   31.1 ^ clock_root2098/Y (BUFx12f_ASAP7_75t_L)
   ...
    7.5   14.7   30.0  213.3 ^ clkbuf_3_3__f_clock_free_net2078/Y (BUFx12f_ASAP7_75t_L)
          14.8    0.7  214.0 ^ u_compare_store.cev_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    6.6   93.4   95.7  309.7 ^ u_compare_store.cev_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    0.6   26.5   30.5  340.2 v _20790_/Y (INVx1_ASAP7_75t_R)
    8.2   28.7   45.7  385.9 v output2068/Y (BUFx4_ASAP7_75t_L)
          28.8    0.9  386.8 v cev_valid (out)

The same pin, early path (the earliest arrival is a rise)::

   26.3   35.4   26.7   26.7 ^ clock_root2098/Y (BUFx12f_ASAP7_75t_L)
   ...
          13.1    0.5  182.9 ^ u_compare_store.cev_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    6.4   75.5   82.4  265.2 v u_compare_store.cev_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    0.5   27.9   26.2  291.4 ^ _20790_/Y (INVx1_ASAP7_75t_R)
    8.2   33.0   38.6  330.0 ^ output2068/Y (BUFx4_ASAP7_75t_L)
          33.1    0.8  330.8 ^ cev_valid (out)

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Difference in 1.0
     - Cause
   * - Input setup, 4 to 28 ps pessimistic
     - The view held one setup value a pin, taken at its 100 ps input limit, while the top drives
       the tile inputs with edges of 16 to 94 ps. Inside the tile the first buffer is faster on a
       sharp edge. At a 15 ps clock edge, ``step_a[20]`` needs -74.3 ps of setup (rise) at a 15 ps
       data edge and -49.9 ps at 100 ps, so a top that drives 15 ps read 24.4 ps too little slack.
   * - Input hold, up to 21 ps pessimistic
     - The hold values were taken at an ideal data edge, which gives the earliest arrival inside the
       tile. ``step_a[20]`` needs 136.3 ps of hold at an ideal edge and about 112 ps at 90 ps.
   * - Event-output hold, 22 to 25 ps optimistic at SS, 10 to 12 ps at FF
     - ``write_timing_model`` writes one clock-to-output arc a pin, from the latest path, and the
       clock tree inside the tile enters it with its late derate. Without derates the late path of
       ``cev_valid`` (fall, 8.2 fF) is 203.8 ps of clock and 164.6 ps of data, 368.4 ps. With the
       clock part derated it is 378.6 ps, and the view held 379.8 ps (fall) and 376.6 ps (rise) at
       that load. The reader applied its early derate of 0.95 to the rise figure, 357.8 ps, where
       the flat early path is 330.8 ps. The early path also runs through cells at the low end of
       their Liberty pin capacitance ranges, so even without derates it is 16 ps faster than the
       late one, and one arc cannot serve both.
   * - Event-output setup, 10.1 to 10.2 ps pessimistic on six pins at SS
     - The same arcs, read late. The reader's late derate of 1.05 was applied on top of the clock
       tree's own, so the 203.8 ps of clock inside the tile was derated twice, 10.2 ps too much.
       All event outputs carry it; the six pins were those that crossed 10 ps.
   * - OCV in the input checks
     - Counted once. The release 1.0 script took every check again with the derates in place and
       the reader applies none to a check.

The views' tables indexed on the output load alone, so the top's clock edge at the tile pin (14 to
16 ps at SS) did not enter the arcs. No difference was traced to the SPEF or to the top's own wires.

New views
=========

``flow/view_liberty.tcl`` writes every view from the routed database on the flow's own extraction,
one corner in the session:

* input checks as tables over the data edge (5 to 100 ps) and the clock edge (5 to 60 ps), taken
  from the slack at the port with the block's derates in place, with no uncertainty or
  reconvergence credit;
* clock-to-output arcs as tables over the clock edge and the load (1 to 144 fF), without derates,
  a late arc from the latest path and an early arc from the earliest, told apart by complementary
  ``when`` conditions on the output's own state;
* the tile's view for both modes, with ``scan_en`` free so that every conditional check of the
  scan flops is in the table, and the top's views one a mode.

Attempts
========

Each attempt was judged by ``make view-vs-flat`` on the release 1.0 layouts (commit 654ab7f), with
the sign-off command's netlists and SPEF, at SS, TT and FF in both modes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Views
     - Result and cause
   * - 1
     - ``write_timing_model`` with patched input checks (release 1.0)
     - 14,163 findings at both levels. Tile: inputs to -28.1 ps on setup and event outputs to
       +26.1 ps on hold (causes above). Top: outputs to +46.8 ps on hold and -23.5 ps on setup, and
       ``rst_n`` +428 ps, since its check counted the block's clock insertion against a bound that
       ignores clock latency.
   * - 2
     - ``flow/view_liberty.tcl`` as first written
     - Tile: every pin within the bound except the scan ports in shift mode, which read 8.5 to
       9.8 ps optimistic because the top's own constraints count the port budgets from the
       register nearest the mean clock arrival, and that register differed between the view and
       the flat session. Both sessions now read the chip's context constraints. Top: the mismatch
       outputs read up to 24.1 ps optimistic on setup and 22.7 ps pessimistic on hold. The
       characterization set each output load with ``set_load``, and once timing had been found
       OpenSTA dropped the SPEF of the port's net, so the arcs lost the 30 ps wire from the output
       buffer to the north-edge pin (``mis_cols[26]``: 596.5 ps at 1, 3 and 6 fF alike, 618.3 ps
       at 10 fF with the wire read again).
   * - 3
     - The same, with the wires read again after every load and each output net's wire
       capacitance required to come back unchanged
     - Tile: every pin within -0.8 and +2.2 ps. Top: outputs within 2.2 ps, and the APB, step
       and reset inputs within 1 ps. The tap, result and scan inputs whose nets run 20 to 23 fF
       across the north tile row or along the west edge stay outside: up to +12.8 ps on hold
       (optimistic) and -15.4 ps on setup (pessimistic) at SS, +7.1 ps on hold at FF.

The third attempt leaves one cause at the top, the input pin model. A Liberty input is one lumped
capacitance, and its checks were taken from an ideal ramp at the pin. Driven by the context's
BUFx4, ``b_data[29]`` (22.8 fF of routed net) reads its pin 26.6 ps after the driver's input and
with a 56.2 ps edge through the view, and 40.2 ps and 67.8 ps in flat timing, where the driver
sees the routed net. The pins outside the bound are listed in ``signoff/pending``. A pin
capacitance taken as the effective capacitance that the integration notes' driver sees, or checks
taken behind that driver, is the fix that was not made.

Top rebuilt on the new tile views
=================================

The top's synthesis reads the tile's Liberty, so every top stage is redone when the tile's views
change. A first rebuild of the top on the tile views of attempt 2 (run top-dev-1.1, the release 1.0
tile layout) closed at +27.3 ps of setup and +4.8 ps of hold after the closing stage, with 0 router
markers. Its sign-off timing (``--only macros,timing``) passed slack, corners, electrical and
macros, and failed ``clocks`` on port skew: ``u_result_fold.port_data[335]`` was clocked 48.1 ps
after the mean at TT and 54.2 ps at FF, against 47.15 ps. The stage into its leaf buffer
``clkbuf_leaf_39_clock_tap_east_clk`` (wire and cell, 18 sinks, 18.6 fF) took 119.9 ps at FF, where
the other stages of the east tap take 12 to 36 ps. In release 1.0 the port registers lay within
26.8 ps of the mean.
