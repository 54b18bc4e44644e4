# GONDOMAR-RCU

GONDOMAR-RCU is a mod-127 residue checker that sits beside one matrix engine of a training
accelerator. It snoops the operand panels as the engine's DMA fills them, replays the engine's
weight-stationary GEMM in 7-bit residues in lock-step with the engine's step stream, folds every
result word that the engine writes, and flags each output whose residues differ within 16 cycles, so
that the engine can squash the write-back. INT8 and MXFP8 (E4M3 with E8M0 scales) are checked. It is
built on ASAP7 at 1.06 GHz (943 ps) as eight hardened tiles (`rcu_tile`, four lanes of eight 7x7
mod-127 multipliers each) and a top level (`rcu_top`) with eight 256x64 SRAMs.

![rcu_top routed](runs/rcu_top_routed_release-1.5.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and cycle rules are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst)
and the integration notes are [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst).

## Status

Release 1.5 is the current release and is signed off: its `make signoff` from an empty build folder
gave SIGNOFF PASS at both levels and passed every project check (runs/release-1.5.rst). Release 1.4
is not signed off, since its view check failed at SS. Releases 1.0 to 1.4 stay as they were
released (runs/release-1.0.rst to runs/release-1.4.rst).

The budgets of the taps, the result port, the step stream and the mismatch port count from the
engine target of each corner wherever that is tighter than from the block's reference register, in
the sign-off, flow and hand-off constraints and in flat timing; flat timing reports every
engine-facing path counted from the target and fails where one misses or where the block's
constraints are looser; the read response has no reset, so that a core reset cannot change it
before the APB side takes it, and `make response-reset` runs a directed bench of a core reset
between a register acknowledge and its capture (runs/port-budgets-1.4.rst). The tile's root clock
buffer takes its input from a buffer at the tile's clock pin (`flow/cts.tcl`), so that the tile's
views hold the 38 um wire to its centre as an internal net, and the second hold-repair round of the
top's global route leaves the nets from the input port buffers alone (`flow/route.tcl`).

Release 1.5's build (run release-1.5, `make signoff` from an empty build folder at commit 90d1ecd)
passed the sign-off command at both levels (tile +5.1 ps setup, +5.9 ps hold; top +16.5 ps and
+7.6 ps) and every project check, with the timing views within -0.88 and +2.25 ps of flat timing.
Counted from the target, the engine-facing paths have +40.6 ps of setup at SS and +42.3 ps of hold
at FF. No flow input has changed since commit 90d1ecd.

The mutants that survive the benches are argued in doc/design_review.rst (rows M1 to M4).

What stays open, with its figure and cause in the records named:

- The clock roots' rule is relaxed to the kit's spacing on M1 to M3 in the closing stage, because
  the router reads back its own tapered pin access without the taper. That cause was read in the
  router's source and not reproduced by itself (runs/release-1.2.rst).
- The top's slew at two north output buffers, over its limit in run release-1.3-c, is mended in the
  closing stage by swapping their drivers to SLVT, below its cause: repair judged those nets inside
  its margin on estimated wires, and why extraction reads them so much longer was not traced
  (runs/area-power-1.3.rst).
- `crossings` lists the paths from `scan_in` to the tiles' chain heads in functional mode as
  listed, not verified.
- The SRAMs are abstract models, so power and IR near them are estimates, and no dynamic IR,
  electromigration, crosstalk or fault coverage analysis was run (doc/integration.rst).
- The closing stage's own final report, in the flow's session with the slow and fast corners,
  reads -6.93 ps of hold at one SRAM address pin, where sign-off and flat timing read every hold
  check met; the difference was not traced (runs/release-1.5.rst).
- The top's tree stage ends its setup repair at -59.2 ps on the result port's registers, which
  global route brings to -1.83 ps and the closing stage meets; that figure was not traced
  (runs/release-1.5.rst).
- The flow's session with the slow and fast corners times hold at SS with the fast corner's engine
  offset; only sign-off, one corner a session, judges SS hold with the slow corner's.
- Global routing's estimate of the top's clock arrivals is 62 to 89 ps late of extraction at SS
  (the platform's layer capacitance on the clock trunk along the top's west edge is 2.3 times the
  extracted), so the global-route stage reads an engine offset that sign-off does not
  (runs/port-budgets-1.4.rst).
- The engine offset is taken when the constraints are read, so repair that moves the reference
  register's clock arrival later in a stage leaves it as it was read.

The RTL is frozen at commit 054ed43 (doc/plan.rst, RTL freeze). Two changes were made after it,
each with its reason in its commit: one hold register per tile (commit 3e1551c, from the flat timing
report) and no reset on the read response (commit 0c8a103, from a report on the register crossing).

## Targets and measured results

The figures are those of release 1.5, the current release, which is signed off: the `make signoff`
run at commit 90d1ecd with `FLOW_THREADS=12` and `SIGNOFF_THREADS=12` from an empty build folder in
a fresh clone (run release-1.5, runs/release-1.5.rst), and the `--release` runs on that build at
commit 9b84ba0. Run names are rows of runs/index.rst; the figures of earlier releases are in their
records.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 32 products per term per cycle | 32.0 | release-1.5 (bench on RTL), scripts/netlist_bench.sh on the routed netlists |
| Mismatch latency, no contention | at most 16 cycles | 10, with and without holds | release-1.5 (bench), scripts/netlist_bench.sh on the routed netlists |
| Hold response | 1 cycle | 1 | release-1.5 (bench), scripts/netlist_bench.sh on the routed netlists |
| Setup at SS, 943 ps, OCV 5%, 28 ps | slack >= 0 | tile +5.1 ps; top +16.5 ps; flat +5.1 ps | release-1.5 (sign-off, flat timing) |
| Hold at SS, TT and FF | slack >= 0 | tile +5.9 ps; top +7.6 ps; flat +5.9 ps (func and shift, FF) | release-1.5 (sign-off, flat timing) |
| Insertion from the corner pin | at most 600 ps | 463.1 ps at SS, 356.0 ps at TT, 294.2 ps at FF | release-1.5 (flat timing) |
| Skew, flat | at most 100 ps | 51.9 ps at SS, 45.0 ps at TT, 42.2 ps at FF | release-1.5 (flat timing) |
| Engine port registers | target 444/342/284 ps +- 50 ps | 411.3 to 449.0 ps at SS, 311.6 to 345.1 ps at TT, 254.2 to 286.7 ps at FF | release-1.5 (flat timing), target in doc/integration.rst |
| Clock slew at TT | at most 60 ps | tile 41.2 ps; top 43.3 ps | release-1.5 (sign-off) |
| SLVT share | at most 35% | tile 1.29%, top 0.01% | release-1.5 (make slvt-final) |
| Tile utilization | 58% | 58% at the floorplan, 60.7% placed with the tree and repair | floorplan check, release-1.5 (sign-off) |
| Die area (outline goals) | tile 5,690 um2, top 79,300 um2 | tile 5,626.7 um2; top 78,545 um2 | release-1.5 (sign-off) |
| Channels between tiles | at most 12 um | 6.46 and 6.50 um | release-1.5 (make rcu_top-check) |
| Outline aspect | about 1.3 | 319.68 x 245.70 um, 1.301 | release-1.5 (make rcu_top-check) |
| Port buffers | one at each signal pin of the top, within 5 um | 753 on the placed top and 754 on the final top with the clk pin's first clock buffer, the farthest 1.22 um from its pin; no other cell in the strips | release-1.5 (make rcu_top-check and rcu_top-final-check) |
| Scan chains | at most 700 flops | tile 6 x 508/509; top 5 x 629/630 (clk) and 1 x 85 (apb_pclk); all 54 shift through the routed netlists | release-1.5 (scan), scripts/scan_shift.sh |
| Static IR drop | 3% per rail (0.3% tile, 2.7% top) | tile 0.211% / 0.196%; top 1.354% / 1.439%; sum 1.565% / 1.634% | release-1.5 (ir), scripts/ir_sum.py |
| Coverage | 90% lines and branches | top 99.6% of lines, 99.3% of branches; tile 100% and 100% | release-1.5 (coverage) |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20; tile 29 of 30 and 20 of 20 | release-1.5 (mutants, `--release`) |
| Cells | tile about 24,000, top about 13,000 | tile 19,921 logic cells (22,130 placed); top 17,415 (22,873 placed) | release-1.5 (size) |
| Power at TT, workload run | not specified | tile 3.53 mW; top 77.3 mW (SRAMs 39.9, tiles 28.3) | release-1.5 (power) |
| Timing views against flat | at most 10 ps pessimistic, 3 ps optimistic | tile -0.2 to +2.3 ps; top -0.9 to +2.2 ps; none outside | release-1.5 (make view-vs-flat) |

The goals of release 1.3, 5% below release 1.2, were the project's own goals for that release;
the hold-buffer count is counted by scripts/hold_buffers.tcl on the routed database. All were met in
run release-1.3 (commit 3c4a06f), and they left the sign-off configurations with that release.

| Goal (release 1.3) | Bound | Release 1.2 | Release 1.3 | State |
|---|---|---|---|---|
| Tile cell area | at most 3,273 um2 | 3,445.97 um2 | 3,193.78 um2 | met |
| Tile power at TT, workload | at most 3.661 mW | 3.854 mW | 3.525 mW | met |
| Tile hold buffers | at most 1,457 | 2,914 | 323 | met |
| Top cell area | at most 3,034 um2 | 3,193.73 um2 | 3,033.91 um2 | met |
| Top power at TT, workload | at most 79.77 mW | 81.87 mW | 77.29 mW | met |
| Top's view of `scan_out` | at most 3 ps optimistic | +2.9 ps | +2.70 ps | met |

## Releases

Each release is one `make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12` from a fresh clone with an
empty build folder, then `signoff run --release` at both levels and `make handoff` on that build.
`make handoff` writes the GDS, LEF, Liberty, netlists, SPEF and SDC into `build/handoff/`.

| Release | Built at | What it holds | Result | Record |
|---|---|---|---|---|
| 1.0 | 654ab7f (`--release` at d42e572) | Both levels signed off; views from `write_timing_model` | SIGNOFF PASS at both levels, every project check passing | runs/release-1.0.rst, runs/release-1.0-manifest.tsv |
| 1.1 | 9a87709 (`--release` at 053614a) | Views written by `flow/view_liberty.tcl` and checked against flat timing at both levels; the top rebuilt on the tile's new views; the closing stage without the clock roots' non-default rule | SIGNOFF PASS at both levels, also with `--release`; every project check passing but the view check at the top's long input nets (listed in `signoff/pending`) | runs/release-1.1.rst, runs/release-1.1-manifest.tsv |
| 1.2 | 43087d5 (`--release` at d2de41f) | Port buffers at the top's pins in two port strips; path-free synthesis netlists; the clock roots' rule kept from M4 up; far leaf clock buffers moved to their sinks' centre | SIGNOFF PASS at both levels, also with `--release`; every project check passing, the view check at every pin included | runs/release-1.2.rst, runs/release-1.2-manifest.tsv |
| 1.3 | 3c4a06f (`--release` at f710b8b) | Area and power recovered: scan chains in clock order, derived repair margins, clock leaves sized to their load, the top's clock buffer at its pin, delay cells for hold, sized-down repair buffers, RVT swaps with setup slack and slew mending in the closing stage | SIGNOFF PASS at both levels, also with `--release`; every project check passing; every goal of the release met | runs/release-1.3.rst, runs/release-1.3-manifest.tsv |
| 1.4 | a026122 (`--release` at 50d456d) | Engine-facing port budgets counted from the engine target wherever that is tighter, in every SDC and in flat timing, with a flat check of those paths; the read response without a reset and a directed bench of a core reset across a read; the top's constraints read after the stage's wires | SIGNOFF PASS at both levels, also with `--release`; every project check passing but the view check at SS (tile up to 3.87 ps and top up to 3.69 ps optimistic; listed in `signoff/pending` at that release) | runs/release-1.4.rst, runs/release-1.4-manifest.tsv |
| 1.5 | 90d1ecd (`--release` at 9b84ba0) | A buffer at the tile's clock pin, so that the tile's views hold its clock wire as an internal net; the top's second global-route hold round with the input nets held | SIGNOFF PASS at both levels, also with `--release`; every project check passing, the view check at every corner included | runs/release-1.5.rst, runs/release-1.5-manifest.tsv |

## Build and test

Tools: the `signoff` command (the project's sign-off; required), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with the slang front end, Verilator, KLayout, Python 3
with pytest. Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration set: the content-stamp check, model tests, generated cases against the committed ones, the TERMS = 4 runs, sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement of `rcu_tile` and synthesis of `rcu_top`, `signoff run --early` on both levels, the floorplan check of the placed tile and the placed top with its self-test on a bad input, the SLVT share, the four-state run, the directed bench of a core reset between a register acknowledge and its capture (`make response-reset`) and the flat-timing check's self-test on a small netlist |
| `make model` | Tests of the reference model (`pytest model`) |
| `make cases` | Regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | Builds the testbench with Verilator and runs the ten runs locally |
| `make slvt-check`, `make four-state` | The SLVT share of each netlist against 35%, and a four-state Icarus run in which no control output is unknown or unreset after reset |
| `make terms4` | The model's TERMS = 4 cases on a copy of the RTL with TERMS = 4 |
| `make rcu_tile-place`, `make rcu_top-place` | The flow of one level to placement; each stage has its own target |
| `make stamp-check` | The content stamps of the flow on a dummy flow of two stages, and three broken copies of them that must fail |
| `make rcu_tile-gds`, `make rcu_top-gds` | Each level through clock tree, routing, the closing stage (`flow/eco.tcl`), fill and GDS |
| `make signoff` | Every level to GDS (stages whose inputs kept their content are not redone; from an empty `build/` all run), then the sign-off command at both levels and the project's own checks (`make own-checks`: flat timing, IR sum, SLVT share, scan shift, testbench and four-state runs on the final netlists, the timing views of both levels against flat timing, and the self-tests of the gate-level scripts and of the view check) |
| `make view-vs-flat` | Every Liberty view of both levels against flat timing of the routed netlists at SS, TT and FF in both modes, against the bound of doc/plan.rst (Timing views), then the same check on views shifted by 20 ps, which must fail |
| `make handoff` | GDS, abstract, Liberty per corner (the top's per corner and mode), netlists, sign-off SPEF per corner and effective SDC per mode and corner of both levels in `build/handoff/`, from the final results of `make signoff`, with `MANIFEST.tsv` (doc/integration.rst, Hand-off views) |

`make test` is the test command; `.ci/run` installs pytest and calls it.

Flow stages are redone when the content of an input changes, not its date. Every input has a stamp
in `build/stamps/` that holds its SHA-256 and is rewritten only when the hash changes, and each stage
rule depends on the stamps of the files that the stage reads, the database of the stage before it
included. A touched file, a checkout, a fresh clone on the same build folder or a copied database
therefore redoes nothing, and a stage whose database comes out unchanged leaves the later stages alone. A stage that is not redone
prints the inputs it compared, and one that is redone prints those that changed. The `TILE_VIEW_DB`
setting is stamped as an input of the tile views. The rules are in `scripts/stamps.mk`, and a new
input is added to a stage by naming it inside the stage's `$(call content,...)`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rcu_pkg.sv` holds TERMS |
| `tb/` | The self-checking testbench; `tb/models/` has behavioural models of the clock gate and SRAM for local runs |
| `model/` | The Python reference model, its tests and the case generator |
| `tests/cases/` | Generated stimulus and expected events, one folder per run |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings and the Tcl stages of each level |
| `scripts/` | The project's own checks: floorplan and scan, SLVT share, four-state, scan shift, testbench on netlists, flat timing and IR sum, and the flow's content stamps with their check; measurements of hold buffers, repair estimates against routed slack, and area and power by group |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | The design descriptions that the sign-off command reads |
| `runs/` | Run table, run records and layout pictures |
