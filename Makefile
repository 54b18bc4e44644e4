ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF_THREADS ?= 4
RUNS := workload results mxfp8 gemm_chain holds b_lead resets apb protocol reset_sweep
TERMS4_RUNS := terms4/workload terms4/mxfp8

include $(ROOT)/flow/flow.mk

.PHONY: test model cases cases-check bench function early early-tile early-top floorplan-check \
  terms4 signoff clean stamp-check

# continuous integration
test: stamp-check model cases-check terms4 function ci-flow early floorplan-check slvt-check four-state response-reset \
  flat-selftest

model:
	cd $(ROOT) && $(PYTHON) -m pytest -q model

# the flow's content stamps on a dummy flow, then on broken copies that must fail
stamp-check:
	cd $(ROOT) && scripts/check_stamps.sh
	cd $(ROOT) && scripts/check_stamps.sh selftest

cases:
	cd $(ROOT) && $(PYTHON) model/gen_cases.py --out tests/cases

# the committed cases must be exactly what the generator writes
cases-check:
	cd $(ROOT) && rm -rf build/cases && $(PYTHON) model/gen_cases.py --out build/cases
	cd $(ROOT) && diff -r -q tests/cases build/cases

# local bench build, outside the sign-off command
BENCH_DIR := $(ROOT)/build/bench_local
bench:
	mkdir -p $(BENCH_DIR)
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -j $(SIGNOFF_THREADS) --top-module rcu_tb -Irtl \
	  rtl/rcu_pkg.sv $$(ls rtl/*.sv | grep -v rcu_pkg) tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v \
	  tb/rcu_tb.sv --Mdir $(BENCH_DIR)/obj -o rcu_tb > $(BENCH_DIR)/build.log 2>&1
	cd $(ROOT) && status=0; for run in $(RUNS); do $(BENCH_DIR)/obj/rcu_tb +test=$$run > $(BENCH_DIR)/$$run.log 2>&1; \
	  echo "$$run: $$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log || echo 'no verdict')"; \
	  grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log || status=1; done; exit $$status

# the other legal TERMS value, on a copy of the RTL
TERMS4_DIR := $(ROOT)/build/terms4
terms4:
	rm -rf $(TERMS4_DIR) && mkdir -p $(TERMS4_DIR)/rtl
	cp $(ROOT)/rtl/*.sv $(TERMS4_DIR)/rtl/
	sed -i 's/localparam int TERMS = 8;/localparam int TERMS = 4;/' $(TERMS4_DIR)/rtl/rcu_pkg.sv
	grep -q 'localparam int TERMS = 4;' $(TERMS4_DIR)/rtl/rcu_pkg.sv
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -j $(SIGNOFF_THREADS) --top-module rcu_tb -I$(TERMS4_DIR)/rtl \
	  $(TERMS4_DIR)/rtl/rcu_pkg.sv $$(ls $(TERMS4_DIR)/rtl/*.sv | grep -v rcu_pkg) tb/models/fakeram_256x64.v \
	  tb/models/ICGx1_ASAP7_75t_R.v tb/rcu_tb.sv --Mdir $(TERMS4_DIR)/obj -o rcu_tb > $(TERMS4_DIR)/build.log 2>&1
	cd $(ROOT) && status=0; for run in $(TERMS4_RUNS); do $(TERMS4_DIR)/obj/rcu_tb +test=$$run > $(TERMS4_DIR)/$$(basename $$run).log 2>&1; \
	  echo "$$run: $$(grep -E '^BENCH (PASS|FAIL)' $(TERMS4_DIR)/$$(basename $$run).log || echo 'no verdict')"; \
	  grep -q '^BENCH PASS' $(TERMS4_DIR)/$$(basename $$run).log || status=1; done; exit $$status

# sign-off groups that need only the sources
function:
	cd $(ROOT) && signoff run signoff/rcu_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	  --out build/signoff/ci_function

ci-flow: rcu_tile-place rcu_top-synth

early: early-tile early-top

early-tile: rcu_tile-place
	cd $(ROOT) && signoff run signoff/rcu_tile.toml --early build/flow/rcu_tile/5_place.odb -j $(SIGNOFF_THREADS) \
	  --out build/signoff/early_rcu_tile

early-top: rcu_top-synth
	cd $(ROOT) && signoff run signoff/rcu_top.toml --early $(rcu_top_NETLIST) -j $(SIGNOFF_THREADS) \
	  --out build/signoff/early_rcu_top

floorplan-check: rcu_tile-check rcu_top-check
	cd $(ROOT) && scripts/check_floorplan_selftest.sh

clean:
	rm -rf $(ROOT)/build/*

# every level to GDS, the sign-off command at both levels, then the project's own checks on the final
# netlists and the sign-off runs' parasitics; every step runs and the first failure sets the exit status.
# Stages follow the content of their inputs (make stamp-check), so from an empty build/ every stage runs,
# and in a kept one only those whose inputs changed; sign-off and the own checks always run again.
# Both sign-off runs add their figures to runs/signoff.csv.
signoff:
	rm -rf $(ROOT)/build/signoff $(ROOT)/build/checks
	$(MAKE) -C $(ROOT) rcu_tile-gds rcu_tile-views rcu_tile-image rcu_tile-check
	$(MAKE) -C $(ROOT) rcu_top-gds rcu_top-views rcu_top-image rcu_top-check rcu_top-final-check rcu_top-clock-report
	cd $(ROOT) && status=0; \
	  signoff run signoff/rcu_tile.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/rcu_tile || status=1; \
	  signoff run signoff/rcu_top.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/rcu_top || status=1; \
	  $(MAKE) -C $(ROOT) -k own-checks || status=1; exit $$status

# the project's own checks after layout and sign-off
.PHONY: own-checks flat-timing ir-sum slvt-final scan-shift netlist-bench four-state-final self-tests view-vs-flat flat-selftest
own-checks: flat-timing ir-sum slvt-final scan-shift netlist-bench four-state-final self-tests view-vs-flat

flat-timing:
	cd $(ROOT) && scripts/flat_timing.sh

ir-sum:
	cd $(ROOT) && $(PYTHON) scripts/ir_sum.py

slvt-final:
	cd $(ROOT) && $(PYTHON) scripts/check_slvt.py $(rcu_tile_BUILD)/final.v $(rcu_top_BUILD)/final.v

scan-shift:
	cd $(ROOT) && scripts/scan_shift.sh top

netlist-bench:
	cd $(ROOT) && scripts/netlist_bench.sh

four-state-final:
	cd $(ROOT) && scripts/four_state.sh final

self-tests:
	cd $(ROOT) && status=0; scripts/scan_shift.sh selftest || status=1; scripts/netlist_bench.sh selftest || status=1; \
	  scripts/flat_timing.sh selftest || status=1; exit $$status

# the flat check's own judgement on small netlists, which needs no layout
flat-selftest:
	cd $(ROOT) && scripts/flat_timing.sh selftest

view-vs-flat:
	cd $(ROOT) && status=0; scripts/view_vs_flat.sh || status=1; scripts/view_vs_flat.sh selftest || status=1; exit $$status

# hand-off views of both levels with their manifest, from the final results only, so that no
# stage of the flow runs again; HANDOFF_BUILD names another build folder
HANDOFF_BUILD ?= $(ROOT)/build
HANDOFF_DIR ?= $(ROOT)/build/handoff
.PHONY: views handoff
views: rcu_tile-gds rcu_tile-views rcu_top-gds rcu_top-views

handoff:
	cd $(ROOT) && HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) scripts/handoff.sh

# SLVT share of the kit cells in each netlist, the placed tile written out of its database first.
# openroad exits 0 after a failed read_db from standard input, so the old placed netlist is removed.
CHECKS_DIR := $(ROOT)/build/checks
.PHONY: slvt-check four-state
slvt-check: rcu_tile-place rcu_top-synth
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/rcu_tile_place.v
	cd $(ROOT) && printf 'read_db %s\nwrite_verilog %s\nexit\n' build/flow/rcu_tile/5_place.odb \
	  $(CHECKS_DIR)/rcu_tile_place.v | openroad -no_init -threads 1 > $(CHECKS_DIR)/rcu_tile_place.log 2>&1
	cd $(ROOT) && status=0; for netlist in $(rcu_tile_NETLIST) $(rcu_top_NETLIST) $(CHECKS_DIR)/rcu_tile_place.v; do \
	  $(PYTHON) scripts/check_slvt.py $$netlist || status=1; done; exit $$status

# a core reset between a register acknowledge and its capture on apb_pclk
.PHONY: response-reset
response-reset:
	cd $(ROOT) && scripts/response_reset.sh

# no unknown control output after reset, on the RTL and on the synthesized top around RTL tiles
four-state: rcu_top-synth
	cd $(ROOT) && scripts/four_state.sh rtl
	cd $(ROOT) && scripts/four_state.sh netlist
