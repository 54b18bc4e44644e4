# GONDOMAR-RCU

GONDOMAR-RCU is a mod-127 residue checker that sits beside one matrix engine of a training
accelerator. It snoops the operand panels as the engine's DMA fills them, replays the engine's
weight-stationary GEMM in 7-bit residues in lock-step with the engine's step stream, folds every
result word that the engine writes, and flags each output whose residues differ within 16 cycles, so
that the engine can squash the write-back. INT8 and MXFP8 (E4M3 with E8M0 scales) are checked. It is
built on ASAP7 at 1.06 GHz (943 ps) as eight hardened tiles (`rcu_tile`, four lanes of eight 7x7
mod-127 multipliers each) and a top level (`rcu_top`) with eight 256x64 SRAMs.

![rcu_top placed](runs/rcu_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and cycle rules are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst)
and the integration notes are [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst).

## Status

The design is **not signed off**. The RTL, the reference model, the testbench and the placed design
of both levels are in place. The testbench passes all nine runs, and continuous integration holds the
sources to the sign-off command's function checks and both levels' constraints to its early checks.
Both levels meet the placed timing goal at 943 ps. The tile's clock tree misses its insertion share
and the top's clock trees miss the flat insertion and skew targets. The tile's detailed routing had
not finished when these figures were taken and the top is not routed, so no level has a full sign-off
run. Every miss stands in `signoff/pending` with its figure. RTL freeze has not been declared.

## Targets and measured results

Bench, coverage and mutant figures come from the continuous-integration run of commit 23de6cc on a
clean clone. Flow figures come from the runs that each row names, on the RTL that their records give.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 32 products per term per cycle | 32.0 | bench, workload run, RTL (sign-off function checks in CI) |
| Mismatch latency, no contention | at most 16 cycles | 10 (8 from the result word) | bench, all runs, RTL; not yet on the routed netlist |
| Hold response | 1 cycle | 1 | bench, holds run, RTL; not yet on the routed netlist |
| Setup at SS, 943 ps, OCV 5%, 28 ps | slack >= 0 | tile +9.7 ps placed, +4.5 ps after the tree, -3.5 ps at global route; top +0.7 ps placed | runs/tile-placement.rst, tile-clock-tree.rst, tile-routing.rst, top-placement.rst |
| Hold at SS and FF | slack >= 0 | tile +10.6 ps after the tree (FF); top -11.0 ps placed, ideal clocks | runs/tile-clock-tree.rst, top-placement.rst |
| Insertion from the corner pin | at most 600 ps | 735 ps (the top's own tree), tile's own 268 ps | runs/top-clock-tree.rst, tile-clock-tree.rst (missed) |
| Skew, flat | at most 100 ps | 345 to 475 ps (the top's own tree), tile's own 88 ps | runs/top-clock-tree.rst (missed) |
| SLVT share | at most 35% | 0% at both levels | flow reports, runs/tile-synthesis.rst |
| Tile utilization | 58% | 58.4% placed | floorplan check, runs/tile-placement.rst |
| Channels between tiles | at most 12 um | 6.46 and 6.50 um | floorplan check, runs/top-placement.rst |
| Outline aspect | about 1.3 | 319.68 x 245.70 um, 1.301 | floorplan check |
| Scan chains | at most 700 flops | tile 6 x 508/509; top 5 x 627/628 (clk) and 1 x 85 (apb_pclk) | floorplan check |
| Static IR drop | 3% per rail (0.3% tile, 2.7% top) | not run | signoff/pending |
| Coverage | 90% lines and branches | 98.7% of lines, 99.0% of branches | sign-off coverage check in CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants check in CI |
| Cells | tile about 24,000, top about 13,000 | tile 21,613, top about 19,700 | first synthesis; the specification corrects the top's planned size |

## Build and test

Tools: the `signoff` command (the project's sign-off; required), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with the slang front end, Verilator, KLayout, Python 3
with pytest. Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration set: model tests, generated cases against the committed ones, the TERMS = 4 runs, sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement of `rcu_tile` and synthesis of `rcu_top`, `signoff run --early` on both levels, the floorplan check, the SLVT share and the four-state run |
| `make model` | Tests of the reference model (`pytest model`) |
| `make cases` | Regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | Builds the testbench with Verilator and runs the nine runs locally |
| `make slvt-check`, `make four-state` | The SLVT share of each netlist against 35%, and a four-state Icarus run in which no control output is unknown or unreset after reset |
| `make terms4` | The model's TERMS = 4 cases on a copy of the RTL with TERMS = 4 |
| `make rcu_tile-place`, `make rcu_top-place` | The flow of one level to placement; each stage has its own target |
| `make signoff` | Every level from a clean build to GDS, then the sign-off command and the project's own checks |

`make test` is the test command; `.ci/run` installs pytest and calls it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rcu_pkg.sv` holds TERMS |
| `tb/` | The self-checking testbench; `tb/models/` has behavioural models of the clock gate and SRAM for local runs |
| `model/` | The Python reference model, its tests and the case generator |
| `tests/cases/` | Generated stimulus and expected events, one folder per run |
| `constraints/` | SDC by level and mode |
| `flow/` | Synthesis settings and the Tcl stages of each level |
| `scripts/` | The floorplan and scan check |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | The design descriptions that the sign-off command reads |
| `runs/` | Run table, run records and layout pictures |
