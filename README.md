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

The design is **not signed off**. Both levels were rebuilt in a second pass (runs/closure-second-pass.rst)
and have had a full `signoff run` with `--record`. The tile's run is OPEN on one check: its static IR
drop is 0.355% against its 0.3% share, at a group buffer of the new clock tree. Every other tile check
passes, the port buffers and the M1 minimum-area markers of the first pass included. The top misses
hold at FF by 0.9 ps on one result-port register (func) and by 4.5 ps on a top chain head (shift), and
fails `levels` since the tile's run is not PASS. Its port buffers, slew, tile abstract, IR drop and M1
markers of the first pass are closed; in that run five checks still failed only because their old
pending rows were listed, which have since been removed. Flat timing of both routed netlists from the
corner pin meets setup and hold in functional mode and the insertion, skew and engine-target limits at
every corner, and misses shift-mode hold at FF by 10.2 ps on tile chain heads next to the west edge.
Every miss stands in `signoff/pending` with its figure and cause.

The RTL is frozen at commit 054ed43 (doc/plan.rst, RTL freeze). One change was made after it, with
its reason from the flat timing report: one hold register per tile (commit 3e1551c).

## Targets and measured results

The flow and sign-off figures come from the layouts that the scripts of commit ca54879 built, one
stage at a time as runs/closure-second-pass.rst describes, and from the sign-off runs recorded there
and in runs/signoff.csv. Run names in the table are rows of runs/index.rst. `make signoff` has not yet been run from a clean checkout on these scripts.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 32 products per term per cycle | 32.0 | top-signoff-2 (bench on RTL), and scripts/netlist_bench.sh on the second pass's routed netlists |
| Mismatch latency, no contention | at most 16 cycles | 10, with and without holds | top-signoff-2 (bench), and scripts/netlist_bench.sh on the second pass's routed netlists |
| Hold response | 1 cycle | 1 | top-signoff-2 (bench), and scripts/netlist_bench.sh on the second pass's routed netlists |
| Setup at SS, 943 ps, OCV 5%, 28 ps | slack >= 0 | tile +5.0 ps; top +25.9 ps; flat +5.0 ps (func SS) | tile-signoff-2, top-signoff-2 (slack); flat-timing-2 |
| Hold at SS, TT and FF | slack >= 0 | tile +5.2 ps; top -0.9 ps func and -4.5 ps shift at FF (missed); flat +4.5 ps func, -10.2 ps shift at FF (missed) | tile-signoff-2, top-signoff-2 (slack); flat-timing-2 |
| Insertion from the corner pin | at most 600 ps | 488.0 ps at SS, 375.1 ps at TT, 314.7 ps at FF, flat on extracted wires | flat-timing-2 (scripts/flat_timing.sh) |
| Skew, flat | at most 100 ps | 71.7 ps at SS, 58.8 ps at TT, 55.4 ps at FF | flat-timing-2 (scripts/flat_timing.sh) |
| Engine port registers | target 444/342/284 ps +- 50 ps | 417.3 to 470.9 ps at SS, 317.0 to 366.4 ps at TT, 259.8 to 307.8 ps at FF | flat-timing-2, target in doc/integration.rst |
| SLVT share | at most 35% | tile 0%, top 0.16% | make slvt-final on the second pass's final netlists |
| Tile utilization | 58% | 58% at the floorplan, 65.4% placed with the tree and repair | floorplan check and tile-signoff-2 (placement) |
| Die area (outline goals) | tile 5,690 um2, top 79,300 um2 | tile 5,626.7 um2; top 78,545 um2 | tile-signoff-2, top-signoff-2 (placement, goals) |
| Channels between tiles | at most 12 um | 6.46 and 6.50 um | floorplan check (make rcu_top-check, rcu_tile-check) of the second pass |
| Outline aspect | about 1.3 | 319.68 x 245.70 um, 1.301 | floorplan check (make rcu_top-check, rcu_tile-check) of the second pass |
| Scan chains | at most 700 flops | tile 6 x 508/509; top 5 x 629/630 (clk) and 1 x 85 (apb_pclk); all 54 shift in a flat simulation | floorplan check of the second pass; scripts/scan_shift.sh on its routed netlists |
| Static IR drop | 3% per rail (0.3% tile, 2.7% top) | tile 0.355% / 0.352% (missed); top 1.44% / 1.53%; sum 1.80% / 1.88% against 3% | tile-signoff-2, top-signoff-2 (ir); scripts/ir_sum.py on them |
| Coverage | 90% lines and branches | top 99.6% of lines, 99.3% of branches; tile 100% and 100% | tile-signoff-2, top-signoff-2 (coverage) |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 19 of 20; tile 28 of 30 and 20 of 20 | tile-signoff-2, top-signoff-2 (mutants) |
| Cells | tile about 24,000, top about 13,000 | tile 19,921 without buffers and ties (21,557 mapped); top 17,338 (18,690 mapped) | tile-signoff-2, top-signoff-2 (size) |
| Power at TT, workload run | not specified | tile 3.84 mW; top 81.6 mW, 70.6 mW of it in the SRAMs | tile-signoff-2, top-signoff-2 (power) |

## Build and test

Tools: the `signoff` command (the project's sign-off; required), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with the slang front end, Verilator, KLayout, Python 3
with pytest. Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration set: the content-stamp check, model tests, generated cases against the committed ones, the TERMS = 4 runs, sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement of `rcu_tile` and synthesis of `rcu_top`, `signoff run --early` on both levels, the floorplan check, the SLVT share and the four-state run |
| `make model` | Tests of the reference model (`pytest model`) |
| `make cases` | Regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | Builds the testbench with Verilator and runs the ten runs locally |
| `make slvt-check`, `make four-state` | The SLVT share of each netlist against 35%, and a four-state Icarus run in which no control output is unknown or unreset after reset |
| `make terms4` | The model's TERMS = 4 cases on a copy of the RTL with TERMS = 4 |
| `make rcu_tile-place`, `make rcu_top-place` | The flow of one level to placement; each stage has its own target |
| `make stamp-check` | The content stamps of the flow on a dummy flow of two stages, and three broken copies of them that must fail |
| `make rcu_tile-gds`, `make rcu_top-gds` | Each level through clock tree, routing, the closing stage (`flow/eco.tcl`), fill and GDS |
| `make signoff` | Every level to GDS (stages whose inputs kept their content are not redone; from an empty `build/` all run), then the sign-off command at both levels and the project's own checks (`make own-checks`: flat timing, IR sum, SLVT share, scan shift, testbench and four-state runs on the final netlists, and the self-tests of the gate-level scripts) |
| `make handoff` | GDS, abstract, Liberty per corner, netlists, sign-off SPEF per corner and effective SDC per mode and corner of both levels in `build/handoff/`, from the final results of `make signoff`, with `MANIFEST.tsv` (doc/integration.rst, Hand-off views) |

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
