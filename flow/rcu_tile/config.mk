PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT

export DESIGN_NAME = rcu_tile
export DESIGN_NICKNAME = rcu_tile
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  rcu_pkg.sv \
  rcu_icg.sv \
  rcu_eac_csa.sv \
  rcu_eac_tree.sv \
  rcu_eac_adder.sv \
  rcu_lane.sv \
  rcu_accumulators.sv \
  rcu_b_registers.sv \
  rcu_compare_store.sv \
  rcu_tile.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rcu_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# no source paths in the netlist, so that it does not depend on where the project is checked out
export SYNTH_REPEATABLE_BUILD = 1
