PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT

export DESIGN_NAME = rcu_top
export DESIGN_NICKNAME = rcu_top
export PLATFORM = asap7

# the tiles and SRAMs enter as their Liberty views, so the tile's own units are left out
TILE_UNITS = rcu_tile rcu_lane rcu_eac_csa rcu_eac_tree rcu_eac_adder rcu_accumulators rcu_b_registers rcu_compare_store
export VERILOG_FILES = $(filter-out $(patsubst %,$(PROJECT_ROOT)/rtl/%.sv,$(TILE_UNITS)),$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rcu_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

TILE_VIEWS = $(PROJECT_ROOT)/build/flow/rcu_tile/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_VIEWS)/rcu_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/rcu_tile_slow.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# no source paths in the netlist, so that it does not depend on where the project is checked out
export SYNTH_REPEATABLE_BUILD = 1
