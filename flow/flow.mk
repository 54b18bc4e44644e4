FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_ORFS ?= /opt/orfs/flow
FLOW_THREADS ?= 8

# the platform overwrites DONT_USE_CELLS, so it is given on the command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# level, script, log, extra environment
flow_stage = cd $(FLOW_ROOT) && mkdir -p build/flow/$(1)/logs && $(4) \
  PROJECT_ROOT=$(FLOW_ROOT) DESIGN=$(1) BUILD_DIR=$(FLOW_ROOT)/build/flow/$(1) \
  NETLIST=$(FLOW_ROOT)/build/flow/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
  openroad -no_init -threads $(FLOW_THREADS) -exit $(2) > build/flow/$(1)/logs/$(3).log 2>&1

define flow_level
$(1)_BUILD := $(FLOW_ROOT)/build/flow/$(1)
$(1)_NETLIST := $$($(1)_BUILD)/results/asap7/$(1)/base/1_2_yosys.v
$(1)_COMMON := $(FLOW_ROOT)/flow/load.tcl $(FLOW_ROOT)/flow/$(1)/settings.tcl

$$($(1)_NETLIST): $(FLOW_ROOT)/flow/$(1)/config.mk $$(wildcard $(FLOW_ROOT)/rtl/*.sv)
	$$(MAKE) -C $(FLOW_ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$$($(1)_BUILD) \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $$@

$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_NETLIST) $$($(1)_COMMON) $(FLOW_ROOT)/flow/$(1)/floorplan.tcl \
  $(FLOW_ROOT)/flow/$(1)/pins.tcl $(FLOW_ROOT)/constraints/$(1).sdc
	$$(call flow_stage,$(1),flow/$(1)/floorplan.tcl,2_floorplan)

$$($(1)_BUILD)/3_pdn.odb: $$($(1)_BUILD)/2_floorplan.odb $(FLOW_ROOT)/flow/$(1)/pdn.tcl
	$$(call flow_stage,$(1),flow/$(1)/pdn.tcl,3_pdn)

$$($(1)_BUILD)/4_scan.odb: $$($(1)_BUILD)/3_pdn.odb $(FLOW_ROOT)/flow/scan_swap.tcl
	$$(call flow_stage,$(1),flow/scan_swap.tcl,4_scan)

$$($(1)_BUILD)/5_place.odb: $$($(1)_BUILD)/4_scan.odb $(FLOW_ROOT)/flow/place.tcl $(FLOW_ROOT)/flow/scan_stitch.tcl \
  $(FLOW_ROOT)/flow/$(1)/chains.tcl $(FLOW_ROOT)/flow/$(1)/pins.tcl
	$$(call flow_stage,$(1),flow/place.tcl,5_place)

$$($(1)_BUILD)/reports/5_place.func.timing.txt: $$($(1)_BUILD)/5_place.odb $(FLOW_ROOT)/flow/report_place.tcl
	$$(call flow_stage,$(1),flow/report_place.tcl,5_report_func,MODE=func)
	$$(call flow_stage,$(1),flow/report_place.tcl,5_report_shift,MODE=shift)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-place $(1)-report $(1)-check
$(1)-synth: $$($(1)_NETLIST)
$(1)-floorplan: $$($(1)_BUILD)/2_floorplan.odb
$(1)-pdn: $$($(1)_BUILD)/3_pdn.odb
$(1)-scan: $$($(1)_BUILD)/4_scan.odb
$(1)-place: $$($(1)_BUILD)/5_place.odb
$(1)-report: $$($(1)_BUILD)/reports/5_place.func.timing.txt

$(1)-check: $$($(1)_BUILD)/5_place.odb
	cd $(FLOW_ROOT) && LEVEL=$(1) DB=$$< openroad -no_init -exit scripts/check_floorplan.tcl
endef

$(eval $(call flow_level,rcu_tile))

# tile views for the top, from the placed tile
$(rcu_tile_BUILD)/views/rcu_tile.lef: $(rcu_tile_BUILD)/5_place.odb $(FLOW_ROOT)/flow/abstract.tcl
	$(call flow_stage,rcu_tile,flow/abstract.tcl,6_views_slow,CORNERS=slow)
	$(call flow_stage,rcu_tile,flow/abstract.tcl,6_views_fast,CORNERS=fast)
	$(call flow_stage,rcu_tile,flow/abstract.tcl,6_views_typical,CORNERS=typical)

.PHONY: rcu_tile-views
rcu_tile-views: $(rcu_tile_BUILD)/views/rcu_tile.lef

# top synthesis, with the tiles and SRAMs as their views
rcu_top_BUILD := $(FLOW_ROOT)/build/flow/rcu_top
rcu_top_NETLIST := $(rcu_top_BUILD)/results/asap7/rcu_top/base/1_2_yosys.v

$(rcu_top_NETLIST): $(FLOW_ROOT)/flow/rcu_top/config.mk $(wildcard $(FLOW_ROOT)/rtl/*.sv) $(rcu_tile_BUILD)/views/rcu_tile.lef
	$(MAKE) -C $(FLOW_ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/rcu_top/config.mk WORK_HOME=$(rcu_top_BUILD) \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $@

.PHONY: rcu_top-synth
rcu_top-synth: $(rcu_top_NETLIST)
