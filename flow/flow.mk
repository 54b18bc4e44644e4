FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_ORFS ?= /opt/orfs/flow
FLOW_THREADS ?= 8

# stages follow the content of their inputs, not file dates
STAMP_ROOT := $(FLOW_ROOT)
include $(FLOW_ROOT)/scripts/stamps.mk

# the platform overwrites DONT_USE_CELLS, so it is given on the command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# level, script, log, extra environment
flow_stage = cd $(FLOW_ROOT) && mkdir -p build/flow/$(1)/logs && $(4) \
  PROJECT_ROOT=$(FLOW_ROOT) DESIGN=$(1) BUILD_DIR=$(FLOW_ROOT)/build/flow/$(1) STAGE_LOG=$(FLOW_ROOT)/build/flow/$(1)/logs/$(3).log \
  NETLIST=$(FLOW_ROOT)/build/flow/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
  openroad -no_init -threads $(FLOW_THREADS) -exit $(2) > build/flow/$(1)/logs/$(3).log 2>&1

# A stage whose database comes out unchanged leaves the next one alone, so every stage names the
# files it reads itself, the common files of its level included.
define flow_level
$(1)_BUILD := $(FLOW_ROOT)/build/flow/$(1)
$(1)_NETLIST := $$($(1)_BUILD)/results/asap7/$(1)/base/1_2_yosys.v
$(1)_COMMON := $(FLOW_ROOT)/flow/load.tcl $(FLOW_ROOT)/flow/$(1)/settings.tcl \
  $(addprefix $(FLOW_ROOT)/constraints/$(1),.sdc .flow.sdc .func.sdc .shift.sdc)
$(1)_SOURCES ?= $$(wildcard $(FLOW_ROOT)/rtl/*.sv)

# ORFS judges its own results by date and does not follow config.mk, so its first result is removed
$$($(1)_NETLIST): $$(call content,$(FLOW_ROOT)/flow/$(1)/config.mk $$($(1)_SOURCES))
	$$(call stage,rm -f $$(dir $$@)1_1_yosys_canonicalize.rtlil && $$(MAKE) -C $(FLOW_ORFS) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$$($(1)_BUILD) \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $$@)

$$($(1)_BUILD)/2_floorplan.odb: $$(call content,$$($(1)_NETLIST) $$($(1)_COMMON) $(FLOW_ROOT)/flow/$(1)/floorplan.tcl \
  $(FLOW_ROOT)/flow/$(1)/pins.tcl $(FLOW_ROOT)/constraints/$(1).sdc)
	$$(call stage,$$(call flow_stage,$(1),flow/$(1)/floorplan.tcl,2_floorplan))

$$($(1)_BUILD)/3_pdn.odb: $$(call content,$$($(1)_BUILD)/2_floorplan.odb $$($(1)_COMMON) $(FLOW_ROOT)/flow/$(1)/pdn.tcl)
	$$(call stage,$$(call flow_stage,$(1),flow/$(1)/pdn.tcl,3_pdn))

$$($(1)_BUILD)/4_scan.odb: $$(call content,$$($(1)_BUILD)/3_pdn.odb $$($(1)_COMMON) $(FLOW_ROOT)/flow/scan_swap.tcl)
	$$(call stage,$$(call flow_stage,$(1),flow/scan_swap.tcl,4_scan))

$$($(1)_BUILD)/5_place.odb: $$(call content,$$($(1)_BUILD)/4_scan.odb $$($(1)_COMMON) $(FLOW_ROOT)/flow/place.tcl \
  $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/$(1)/chains.tcl $(FLOW_ROOT)/flow/$(1)/pins.tcl)
	$$(call stage,$$(call flow_stage,$(1),flow/place.tcl,5_place))

$$($(1)_BUILD)/reports/5_place.func.timing.txt: $$(call content,$$($(1)_BUILD)/5_place.odb $$($(1)_COMMON) \
  $(FLOW_ROOT)/flow/report_place.tcl)
	$$(call stage,$$(call flow_stage,$(1),flow/report_place.tcl,5_report_func,MODE=func) && \
	  $$(call flow_stage,$(1),flow/report_place.tcl,5_report_shift,MODE=shift))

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

# the tile's netlist follows only its own sources
rcu_tile_SOURCES := $(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/designs/rcu_tile.json'))['files']))"))
$(eval $(call flow_level,rcu_tile))

# clock tree of a level without macros
define flow_cts
$$($(1)_BUILD)/6_cts.odb: $$(call content,$$($(1)_BUILD)/5_place.odb $$($(1)_COMMON) $(FLOW_ROOT)/flow/cts.tcl $(FLOW_ROOT)/flow/clock_leaves.tcl \
  $(FLOW_ROOT)/flow/cts_repair.tcl $(FLOW_ROOT)/flow/downsize.tcl $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/scan_order.tcl $(FLOW_ROOT)/constraints/$(1).sdc)
	$$(call stage,$$(call flow_stage,$(1),flow/cts.tcl,6_cts))

.PHONY: $(1)-cts
$(1)-cts: $$($(1)_BUILD)/6_cts.odb
endef

# routing, fill and stream; level, extra environment, extra GDS and empty cells for the stream
define flow_finish
$$($(1)_BUILD)/7_groute.odb: $$(call content,$$($(1)_BUILD)/6_cts.odb $$($(1)_COMMON) $(FLOW_ROOT)/flow/route.tcl)
	$$(call stage,$$(call flow_stage,$(1),flow/route.tcl,7_groute,$(2) ROUTE=global))

$$($(1)_BUILD)/8_route.odb: $$(call content,$$($(1)_BUILD)/7_groute.odb $$($(1)_COMMON) $(FLOW_ROOT)/flow/route.tcl)
	$$(call stage,$$(call flow_stage,$(1),flow/route.tcl,8_route,$(2) ROUTE=detailed))

$$($(1)_BUILD)/8_eco.odb: $$(call content,$$($(1)_BUILD)/8_route.odb $$($(1)_COMMON) $(FLOW_ROOT)/flow/eco.tcl \
  $(FLOW_ROOT)/flow/eco_apply.tcl)
	$$(call stage,$$(call flow_stage,$(1),flow/eco.tcl,8_eco,$(2)) && \
	  $$(call flow_stage,$(1),flow/eco_apply.tcl,8_eco_apply,$(2)))

$$($(1)_BUILD)/final.odb: $$(call content,$$($(1)_BUILD)/8_eco.odb $$($(1)_COMMON) $(FLOW_ROOT)/flow/finish.tcl)
	$$(call stage,$$(call flow_stage,$(1),flow/finish.tcl,9_finish,$(2)))

$$($(1)_BUILD)/final.gds: $$(call content,$$($(1)_BUILD)/final.odb $(FLOW_ROOT)/flow/stream.sh $(3))
	$$(call stage,cd $(FLOW_ROOT) && $(2) EXTRA_GDS="$(3)" GDS_ALLOW_EMPTY="$(4)" flow/stream.sh $(1) $$($(1)_BUILD) \
	  > $$($(1)_BUILD)/logs/10_stream.log 2>&1)

$$($(1)_BUILD)/routed.png: $$(call content,$$($(1)_BUILD)/final.odb $$($(1)_COMMON) $(FLOW_ROOT)/flow/image.tcl)
	$$(call stage,cd $(FLOW_ROOT) && QT_QPA_PLATFORM=offscreen PROJECT_ROOT=$(FLOW_ROOT) DESIGN=$(1) \
	  BUILD_DIR=$$($(1)_BUILD) $(2) openroad -no_init -gui -threads $(FLOW_THREADS) -exit flow/image.tcl \
	  > $$($(1)_BUILD)/logs/10_image.log 2>&1)

.PHONY: $(1)-groute $(1)-route $(1)-eco $(1)-finish $(1)-gds $(1)-image
$(1)-groute: $$($(1)_BUILD)/7_groute.odb
$(1)-route: $$($(1)_BUILD)/8_route.odb
$(1)-eco: $$($(1)_BUILD)/8_eco.odb
$(1)-finish: $$($(1)_BUILD)/final.odb
$(1)-gds: $$($(1)_BUILD)/final.gds
$(1)-image: $$($(1)_BUILD)/routed.png
endef

$(eval $(call flow_cts,rcu_tile))
$(eval $(call flow_finish,rcu_tile))

# view sessions of a level side by side, one corner and mode each with its own log; level, extra
# environment, corner:mode list
view_session = ( $(call flow_stage,$(1),flow/abstract.tcl,11_views_$(subst :,_,$(3)),$(2) \
  CORNERS=$(word 1,$(subst :, ,$(3))) VIEW_MODE=$(word 2,$(subst :, ,$(3)))) ) & pids="$$pids $$!";
view_sessions = pids=; $(foreach session,$(3),$(call view_session,$(1),$(2),$(session))) \
  status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status = 0

# Tile views for the top, one corner a session, from the routed tile. Continuous integration takes
# them from the placed tile (TILE_VIEW_DB=5_place.odb) to reach the top's synthesis in minutes, and
# the choice is an input, so the views follow it.
TILE_VIEW_DB ?= final.odb
$(rcu_tile_BUILD)/views/rcu_tile.lef: $(call content,$(rcu_tile_BUILD)/$(TILE_VIEW_DB) $(rcu_tile_COMMON) \
  $(FLOW_ROOT)/flow/abstract.tcl $(FLOW_ROOT)/flow/view_liberty.tcl) $(call setting,TILE_VIEW_DB)
	$(call stage,$(call view_sessions,rcu_tile,VIEW_DB=$(TILE_VIEW_DB),slow:both fast:both typical:both))

# the Liberty views are written with the abstract
rcu_tile_VIEWS := $(addprefix $(rcu_tile_BUILD)/views/rcu_tile,.lef _slow.lib _fast.lib)
$(rcu_tile_BUILD)/views/rcu_tile_slow.lib $(rcu_tile_BUILD)/views/rcu_tile_fast.lib \
  $(addprefix $(rcu_tile_BUILD)/views/rcu_tile_,slow.insertion fast.insertion typical.insertion): $(rcu_tile_BUILD)/views/rcu_tile.lef ;

.PHONY: rcu_tile-views
rcu_tile-views: $(rcu_tile_BUILD)/views/rcu_tile.lef

# top synthesis, with the tiles and SRAMs as their views
rcu_top_BUILD := $(FLOW_ROOT)/build/flow/rcu_top
rcu_top_NETLIST := $(rcu_top_BUILD)/results/asap7/rcu_top/base/1_2_yosys.v

$(rcu_top_NETLIST): $(call content,$(FLOW_ROOT)/flow/rcu_top/config.mk $(wildcard $(FLOW_ROOT)/rtl/*.sv) \
  $(rcu_tile_BUILD)/views/rcu_tile.lef $(rcu_tile_BUILD)/views/rcu_tile_slow.lib)
	$(call stage,rm -f $(dir $@)1_1_yosys_canonicalize.rtlil && $(MAKE) -C $(FLOW_ORFS) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/rcu_top/config.mk WORK_HOME=$(rcu_top_BUILD) \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $@)

.PHONY: rcu_top-synth
rcu_top-synth: $(rcu_top_NETLIST)

# top stages, with the tiles and SRAMs as their views
rcu_top_COMMON := $(FLOW_ROOT)/flow/load.tcl $(FLOW_ROOT)/flow/rcu_top/settings.tcl \
  $(addprefix $(FLOW_ROOT)/constraints/rcu_top,.sdc .flow.sdc .func.sdc .shift.sdc .engine.tcl) $(rcu_tile_VIEWS)
rcu_top_KIT := $(FLOW_ORFS)/platforms/asap7
rcu_top_ENV := \
  EXTRA_LEFS="$(rcu_top_KIT)/lef/fakeram_256x64.lef $(rcu_tile_BUILD)/views/rcu_tile.lef" \
  EXTRA_LIBS="slow $(rcu_top_KIT)/lib/NLDM/fakeram_256x64.lib fast $(rcu_top_KIT)/lib/NLDM/fakeram_256x64.lib \
    typical $(rcu_top_KIT)/lib/NLDM/fakeram_256x64.lib slow $(rcu_tile_BUILD)/views/rcu_tile_slow.lib \
    fast $(rcu_tile_BUILD)/views/rcu_tile_fast.lib typical $(rcu_tile_BUILD)/views/rcu_tile_typical.lib"

$(rcu_top_BUILD)/2_floorplan.odb: $(call content,$(rcu_top_NETLIST) $(rcu_top_COMMON) $(FLOW_ROOT)/flow/rcu_top/floorplan.tcl \
  $(FLOW_ROOT)/flow/rcu_top/pins.tcl $(FLOW_ROOT)/constraints/rcu_top.sdc)
	$(call stage,$(call flow_stage,rcu_top,flow/rcu_top/floorplan.tcl,2_floorplan,$(rcu_top_ENV)))

$(rcu_top_BUILD)/3_pdn.odb: $(call content,$(rcu_top_BUILD)/2_floorplan.odb $(rcu_top_COMMON) $(FLOW_ROOT)/flow/rcu_top/pdn.tcl)
	$(call stage,$(call flow_stage,rcu_top,flow/rcu_top/pdn.tcl,3_pdn,$(rcu_top_ENV)))

$(rcu_top_BUILD)/4_scan.odb: $(call content,$(rcu_top_BUILD)/3_pdn.odb $(rcu_top_COMMON) $(FLOW_ROOT)/flow/scan_swap.tcl)
	$(call stage,$(call flow_stage,rcu_top,flow/scan_swap.tcl,4_scan,$(rcu_top_ENV)))

$(rcu_top_BUILD)/5_place.odb: $(call content,$(rcu_top_BUILD)/4_scan.odb $(rcu_top_COMMON) $(FLOW_ROOT)/flow/place.tcl \
  $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/rcu_top/chains.tcl $(FLOW_ROOT)/flow/rcu_top/pins.tcl \
  $(FLOW_ROOT)/flow/rcu_top/registers.tcl $(FLOW_ROOT)/flow/rcu_top/port_buffers.tcl)
	$(call stage,$(call flow_stage,rcu_top,flow/place.tcl,5_place,$(rcu_top_ENV)))

$(rcu_top_BUILD)/reports/5_place.func.timing.txt: $(call content,$(rcu_top_BUILD)/5_place.odb $(rcu_top_COMMON) \
  $(FLOW_ROOT)/flow/report_place.tcl)
	$(call stage,$(call flow_stage,rcu_top,flow/report_place.tcl,5_report_func,$(rcu_top_ENV) MODE=func) && \
	  $(call flow_stage,rcu_top,flow/report_place.tcl,5_report_shift,$(rcu_top_ENV) MODE=shift))

.PHONY: rcu_top-floorplan rcu_top-pdn rcu_top-scan rcu_top-place rcu_top-report rcu_top-check
rcu_top-floorplan: $(rcu_top_BUILD)/2_floorplan.odb
rcu_top-pdn: $(rcu_top_BUILD)/3_pdn.odb
rcu_top-scan: $(rcu_top_BUILD)/4_scan.odb
rcu_top-place: $(rcu_top_BUILD)/5_place.odb
rcu_top-report: $(rcu_top_BUILD)/reports/5_place.func.timing.txt

rcu_top-check: $(rcu_top_BUILD)/5_place.odb
	cd $(FLOW_ROOT) && $(rcu_top_ENV) LEVEL=rcu_top DB=$< openroad -no_init -exit scripts/check_floorplan.tcl

# the same check on the final layout, after the tree, repair and the closing stage have added cells
.PHONY: rcu_top-final-check
rcu_top-final-check: $(rcu_top_BUILD)/final.odb
	cd $(FLOW_ROOT) && $(rcu_top_ENV) LEVEL=rcu_top DB=$< openroad -no_init -exit scripts/check_floorplan.tcl

$(rcu_top_BUILD)/6_cts.odb: $(call content,$(rcu_top_BUILD)/5_place.odb $(rcu_top_COMMON) $(FLOW_ROOT)/flow/rcu_top/cts.tcl $(FLOW_ROOT)/flow/clock_leaves.tcl \
  $(FLOW_ROOT)/flow/cts_repair.tcl $(FLOW_ROOT)/flow/downsize.tcl $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/scan_order.tcl $(FLOW_ROOT)/flow/rcu_top/report_clock.tcl $(FLOW_ROOT)/constraints/rcu_top.sdc \
  $(FLOW_ROOT)/constraints/rcu_top.engine.tcl $(rcu_tile_BUILD)/views/rcu_tile.lef \
  $(addprefix $(rcu_tile_BUILD)/views/rcu_tile_,slow.insertion fast.insertion typical.insertion))
	$(call stage,$(call flow_stage,rcu_top,flow/rcu_top/cts.tcl,6_cts,$(rcu_top_ENV)))

.PHONY: rcu_top-cts
rcu_top-cts: $(rcu_top_BUILD)/6_cts.odb

$(eval $(call flow_finish,rcu_top,$(rcu_top_ENV),$(rcu_tile_BUILD)/final.gds,fakeram_256x64))

$(rcu_top_BUILD)/reports/bumps.toml: $(call content,$(rcu_top_BUILD)/3_pdn.odb $(rcu_top_COMMON) $(FLOW_ROOT)/flow/rcu_top/bumps.tcl)
	$(call stage,$(call flow_stage,rcu_top,flow/rcu_top/bumps.tcl,3_bumps,$(rcu_top_ENV)))

$(rcu_top_BUILD)/placed.png: $(call content,$(rcu_top_BUILD)/5_place.odb $(rcu_tile_BUILD)/views/rcu_tile.lef \
  $(FLOW_ROOT)/flow/rcu_top/picture.tcl $(FLOW_ROOT)/flow/rcu_top/picture.py)
	$(call stage,$(call flow_stage,rcu_top,flow/rcu_top/picture.tcl,5_picture,$(rcu_top_ENV) \
	  PICTURE_DB=$(rcu_top_BUILD)/5_place.odb PICTURE=$@))

$(rcu_top_BUILD)/tile_placed.png: $(call content,$(rcu_tile_BUILD)/5_place.odb $(FLOW_ROOT)/flow/rcu_top/picture.tcl \
  $(FLOW_ROOT)/flow/rcu_top/picture.py)
	$(call stage,$(call flow_stage,rcu_top,flow/rcu_top/picture.tcl,5_picture_tile, \
	  PICTURE_DB=$(rcu_tile_BUILD)/5_place.odb PICTURE=$@))

$(rcu_top_BUILD)/reports/6_cts.latency.txt: $(call content,$(rcu_top_BUILD)/6_cts.odb $(rcu_top_COMMON) \
  $(FLOW_ROOT)/flow/rcu_top/report_clock.tcl $(FLOW_ROOT)/constraints/rcu_top.engine.tcl \
  $(addprefix $(rcu_tile_BUILD)/views/rcu_tile_,slow.insertion fast.insertion typical.insertion))
	$(call stage,$(call flow_stage,rcu_top,flow/rcu_top/report_clock.tcl,6_report_clock,$(rcu_top_ENV)))

.PHONY: rcu_top-bumps rcu_top-picture rcu_top-clock-report
rcu_top-bumps: $(rcu_top_BUILD)/reports/bumps.toml
rcu_top-picture: $(rcu_top_BUILD)/placed.png $(rcu_top_BUILD)/tile_placed.png
rcu_top-clock-report: $(rcu_top_BUILD)/reports/6_cts.latency.txt

# the top's own views for the chip that places it, from the routed top, one corner and mode a session
$(rcu_top_BUILD)/views/rcu_top.lef: $(call content,$(rcu_top_BUILD)/final.odb $(rcu_top_COMMON) $(FLOW_ROOT)/flow/abstract.tcl \
  $(FLOW_ROOT)/flow/view_liberty.tcl)
	$(call stage,$(call view_sessions,rcu_top,$(rcu_top_ENV) VIEW_DB=final.odb,slow:func fast:func typical:func) && \
	  $(call view_sessions,rcu_top,$(rcu_top_ENV) VIEW_DB=final.odb,slow:shift fast:shift typical:shift))

.PHONY: rcu_top-views
rcu_top-views: $(rcu_top_BUILD)/views/rcu_top.lef
