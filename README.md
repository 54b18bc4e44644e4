# GONDOMAR-RCU

GONDOMAR-RCU is a mod-127 residue checker that sits beside one matrix engine of a training
accelerator. It snoops the operand panels as the engine's DMA fills them, replays the engine's
weight-stationary GEMM in 7-bit residues in lock-step with the engine's step stream, folds every
result word that the engine writes, and flags each output whose residues differ within 16 cycles, so
that the engine can squash the write-back. INT8 and MXFP8 (E4M3 with E8M0 scales) are checked. It is
built on ASAP7 at 1.06 GHz (943 ps) as eight hardened tiles (`rcu_tile`, four lanes of eight 7x7
mod-127 multipliers each) and a top level (`rcu_top`) with eight 256x64 SRAMs.

![rcu_top routed](runs/rcu_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and cycle rules are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst)
and the integration notes are [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst).

## Status

Release 1.0 is signed off at both levels (runs/release-1.0.rst). Release 1.1 is not made yet
(runs/release-1.1.rst). Its clean `make signoff` at commit 4f667b1 rebuilt the tile exactly and
stopped in the top's closing stage, where the detailed router found no access point on a pin
(DRT-1231). The closing stage now routes again in that case (commits e220cda and c256ec1), but on
that build the retry ended with 37 spacing markers between the supply rails and the roots of the
top's clock taps, whose cause is not found. The top built on the new tile views is therefore not
signed off, and release 1.1 needs that fault closed and one more clean run.

Release 1.1 replaces the timing views. Both levels' Liberty views are written by a project script
(`flow/view_liberty.tcl`) and judged against flat timing of the routed netlists by
`make view-vs-flat`, against the fixed bound of doc/plan.rst (Timing views). The tile's views meet
it at every pin, corner and mode, on the release 1.0 layouts (-0.8 to +2.2 ps, run
view-vs-flat-a3) and on the top rebuilt on them (-0.9 to +1.9 ps, run view-vs-flat-b). The top's
views meet it at its outputs and at the APB, step and reset inputs, and miss it at the tap, result
and scan inputs whose nets run 20 to 23 fF inside the top (hold up to +13.9 ps optimistic, setup up
to -16.5 ps pessimistic), which `signoff/pending` lists with their cause. The
mutants that survive the benches are argued in doc/design_review.rst (rows M1 to M4).

What stays open, with its figure and cause in the records named:

- The top's views at its long input nets, as above (`signoff/pending`, runs/views-1.1.rst).
- The top's closing stage on the rebuilt top: 37 markers after the retry (runs/release-1.1.rst).
- Release 1.1 itself: one clean `make signoff` after that fix, `signoff run --release` at both
  levels and `make handoff`.
- `crossings` lists the paths from `scan_in` to the tiles' chain heads in functional mode as
  listed, not verified.
- The SRAMs are abstract models, so power and IR near them are estimates, and no dynamic IR,
  electromigration, crosstalk or fault coverage analysis was run (doc/integration.rst).

The RTL is frozen at commit 054ed43 (doc/plan.rst, RTL freeze). One change was made after it, with
its reason from the flat timing report: one hold register per tile (commit 3e1551c).

## Targets and measured results

The figures are still those of release 1.0: the `make signoff` run at commit 19110f7 with
`FLOW_THREADS=12` and `SIGNOFF_THREADS=12` from an empty build folder, repeated exactly by the
release build at 654ab7f (runs/release-1.0.rst). Run names are rows of runs/index.rst. The tile's
layout is unchanged since, and the top rebuilt on the new tile views has not been signed off yet
(runs/release-1.1.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 32 products per term per cycle | 32.0 | top-signoff-3 (bench on RTL), scripts/netlist_bench.sh on the routed netlists |
| Mismatch latency, no contention | at most 16 cycles | 10, with and without holds | top-signoff-3 (bench), scripts/netlist_bench.sh on the routed netlists |
| Hold response | 1 cycle | 1 | top-signoff-3 (bench), scripts/netlist_bench.sh on the routed netlists |
| Setup at SS, 943 ps, OCV 5%, 28 ps | slack >= 0 | tile +7.7 ps; top +16.9 ps; flat +7.7 ps | tile-signoff-3, top-signoff-3, flat-timing-3 |
| Hold at SS, TT and FF | slack >= 0 | tile +7.3 ps; top +4.8 ps; flat +4.8 ps (func and shift, FF) | tile-signoff-3, top-signoff-3, flat-timing-3 |
| Insertion from the corner pin | at most 600 ps | 484.2 ps at SS, 371.3 ps at TT, 310.4 ps at FF | flat-timing-3 |
| Skew, flat | at most 100 ps | 76.1 ps at SS, 61.7 ps at TT, 56.7 ps at FF | flat-timing-3 |
| Engine port registers | target 444/342/284 ps +- 50 ps | 409.0 to 460.6 ps at SS, 310.3 to 356.7 ps at TT, 254.3 to 300.6 ps at FF | flat-timing-3, target in doc/integration.rst |
| SLVT share | at most 35% | tile 1.53%, top 0% | make slvt-final |
| Tile utilization | 58% | 58% at the floorplan, 65.4% placed with the tree and repair | floorplan check, tile-signoff-3 |
| Die area (outline goals) | tile 5,690 um2, top 79,300 um2 | tile 5,626.7 um2; top 78,545 um2 | tile-signoff-3, top-signoff-3 (goals) |
| Channels between tiles | at most 12 um | 6.46 and 6.50 um | make rcu_top-check |
| Outline aspect | about 1.3 | 319.68 x 245.70 um, 1.301 | make rcu_top-check |
| Scan chains | at most 700 flops | tile 6 x 508/509; top 5 x 629/630 (clk) and 1 x 85 (apb_pclk); all 54 shift through the routed netlists | top-signoff-3 (scan), scripts/scan_shift.sh |
| Static IR drop | 3% per rail (0.3% tile, 2.7% top) | tile 0.213% / 0.198%; top 1.466% / 1.614%; sum 1.679% / 1.812% | tile-signoff-3, top-signoff-3 (ir), scripts/ir_sum.py |
| Coverage | 90% lines and branches | top 99.6% of lines, 99.3% of branches; tile 100% and 100% | tile-signoff-3, top-signoff-3 (coverage) |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20; tile 29 of 30 and 20 of 20 | top-signoff-3; tile release-1.0 (`--release` at d42e572) |
| Cells | tile about 24,000, top about 13,000 | tile 19,921 logic cells (24,903 placed); top 17,338 (24,179 placed) | tile-signoff-3, top-signoff-3 (size) |
| Power at TT, workload run | not specified | tile 3.85 mW; top 81.8 mW (SRAMs 39.9, tiles 30.8) | tile-signoff-3, top-signoff-3 (power) |

## Releases

Each release is one `make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12` from a fresh clone with an
empty build folder, then `signoff run --release` at both levels and `make handoff` on that build.
`make handoff` writes the GDS, LEF, Liberty, netlists, SPEF and SDC into `build/handoff/`.

| Release | Built at | What it holds | Result | Record |
|---|---|---|---|---|
| 1.0 | 654ab7f (`--release` at d42e572) | Both levels signed off; views from `write_timing_model` | SIGNOFF PASS at both levels, every project check passing | runs/release-1.0.rst, runs/release-1.0-manifest.tsv |
| 1.1 | not made (clean run at 4f667b1 stopped at the top's closing stage) | Views written by `flow/view_liberty.tcl` and checked against flat timing; the top rebuilt on the tile's new views | not signed off: the top's closing stage left 37 router markers; views judged, tile within the bound | runs/release-1.1.rst |

## Build and test

Tools: the `signoff` command (the project's sign-off; required), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with the slang front end, Verilator, KLayout, Python 3
with pytest. Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration set: the content-stamp check, model tests, generated cases against the committed ones, the TERMS = 4 runs, sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement of `rcu_tile` and synthesis of `rcu_top`, `signoff run --early` on both levels, the floorplan check, the SLVT share, the four-state run and the flat-timing check's self-test on a small netlist |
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
| `scripts/` | The project's own checks: floorplan and scan, SLVT share, four-state, scan shift, testbench on netlists, flat timing and IR sum, and the flow's content stamps with their check |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | The design descriptions that the sign-off command reads |
| `runs/` | Run table, run records and layout pictures |
