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

The design is **not signed off**. TARGETS_STATUS

## Targets and measured results

TARGETS_TABLE

## Build and test

Tools: the `signoff` command (the project's sign-off; required), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with the slang front end, Verilator, KLayout, Python 3
with pytest. Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration set: model tests, generated cases against the committed ones, sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement of `rcu_tile` and synthesis of `rcu_top`, `signoff run --early` on both levels and the floorplan check |
| `make model` | Tests of the reference model (`pytest model`) |
| `make cases` | Regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | Builds the testbench with Verilator and runs the nine runs locally |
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
