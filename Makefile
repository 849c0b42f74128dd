# Pocono-RMS build

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Machine
# Pin every tool to the same cores, so that runs repeat exactly.
THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

include tools/tools.mk
include scripts/checks.mk

# Kit
PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYERS = $(PLATFORM)/KLayout/asap7.lyt

# Sources
# A level takes its RTL list from designs/LEVEL.json, else from RTL_FILES_LEVEL.
rtl_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(1).json),$(RTL_FILES_$(1)))

# Content stamps
# A stage runs again only when the md5 sums of its inputs or the tool version change, never for dates alone:
# its stamp file is rewritten only when its content differs.
define stamp
@mkdir -p $(@D)/logs
@{ echo "$(2)"; md5sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage run
# Run a stage script, keep its log and wall time, and show the log's end when it fails.
define run_stage
@echo "$(1): $(2)"
@start=$$(date +%s); \
  LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) $(LAYOUT) flow/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 \
  || { tail -30 build/$(1)/logs/$(2).log; exit 1; }; \
  echo $$(( $$(date +%s) - start )) > build/$(1)/logs/$(2).seconds
endef

FLOW_COMMON = flow/load.tcl flow/report_area.tcl tools/layout_parts.tcl

# Layout stages in order, each with the database that it reads
LAYOUT_STAGES = floorplan scan pdn place spares chains cts groute route eco finish
input_floorplan = synth.v
input_scan = floorplan.odb
input_pdn = scan.odb
input_place = pdn.odb
input_spares = place.odb
input_chains = spares.odb
input_cts = chains.odb
input_groute = cts.odb
input_route = groute.odb
input_eco = route.odb
input_finish = eco.odb
output_finish = final.odb

# Hardened blocks of a level
# Synthesis leaves out the RTL of each block (BLOCK.sv and BLOCK_*.sv) and reads its timing view instead.
synth_files = $(filter-out $(foreach block,$(HARD_BLOCKS_$(1)),rtl/$(block).sv rtl/$(block)_%.sv),$(call rtl_files,$(1)))

# Synthesis of a level
define synthesis
build/$(1)/synth.md5: FORCE $(call rtl_files,$(1)) tools/synth.tcl flow/settings/$(1).tcl constraints/$(1).func.sdc $(LEVEL_INPUTS_$(1))
	$$(call stamp,$$(filter-out FORCE,$$^),$(SYNTH_VERSION))

build/$(1)/synth.v: build/$(1)/synth.md5
	@test -n "$(call rtl_files,$(1))" || { echo "$(1): no RTL list (designs/$(1).json or RTL_FILES_$(1))"; exit 1; }
	@echo "$(1): synthesis"
	@start=$$$$(date +%s); \
	  $(SYNTH) $(1) build/$(1) $(THREADS) constraints/$(1).func.sdc $(call synth_files,$(1)) \
	  > build/$(1)/logs/synth.log 2>&1 || { tail -30 build/$(1)/logs/synth.log; exit 1; }; \
	  echo $$$$(( $$$$(date +%s) - start )) > build/$(1)/logs/synth.seconds
	@grep -E "FLOW-04[0-2]" build/$(1)/logs/synth.log
endef

# Layout stage of a level
define layout_stage
build/$(1)/$(2).md5: FORCE build/$(1)/$(input_$(2)) flow/$(2).tcl $(FLOW_COMMON) flow/settings/$(1).tcl constraints/$(1).func.sdc \
  $(LEVEL_INPUTS_$(1))
	$$(call stamp,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))

build/$(1)/$(or $(output_$(2)),$(2).odb): build/$(1)/$(2).md5
	$$(call run_stage,$(1),$(2))
endef

# Views of a level, one corner a session
define views
build/$(1)/views/$(1).views.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	@{ echo "# Generated from $$< without set_driving_cell"; grep -v "^set_driving_cell" $$<; } > $$@

build/$(1)/views.md5: FORCE build/$(1)/final.odb build/$(1)/views/$(1).views.sdc flow/views.tcl $(FLOW_COMMON) flow/settings/$(1).tcl \
  $(LEVEL_INPUTS_$(1))
	$$(call stamp,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))

build/$(1)/views/$(1)_ss.lib: build/$(1)/views.md5
	@for corner in ss tt ff; do \
	  echo "$(1): views at $$$$corner"; \
	  VIEW_CORNER=$$$$corner LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) $(LAYOUT) flow/views.tcl \
	    > build/$(1)/logs/views_$$$$corner.log 2>&1 || { tail -30 build/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	done
	@cp constraints/$(1).func.sdc constraints/$(1).shift.sdc build/$(1)/views/

build/$(1)/final.gds: build/$(1)/final.odb flow/gds.py $(LEVEL_INPUTS_$(1))
	@echo "$(1): GDS"
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd design=build/$(1)/final.def -rd output=$$@ \
	  -rd lefs="$(KIT_LEFS) $(abspath $(MACRO_LEFS_$(1)))" -rd gds="$(KIT_GDS) $(abspath $(MACRO_GDS_$(1)))" -rd empty="$(EMPTY_MACROS_$(1))" \
	  -rd tech=$(KIT_LAYERS) > build/$(1)/logs/gds.log 2>&1 || { tail -30 build/$(1)/logs/gds.log; exit 1; }
endef

$(eval $(call synthesis,rms_tile))
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,rms_tile,$(stage))))
$(eval $(call views,rms_tile))

# Tile targets
.PHONY: rms_tile rms_tile-synth rms_tile-place rms_tile-cts rms_tile-route rms_tile-eco rms_tile-gds rms_tile-views
rms_tile-synth: build/rms_tile/synth.v
rms_tile-place: build/rms_tile/chains.odb
rms_tile-cts: build/rms_tile/cts.odb
rms_tile-route: build/rms_tile/route.odb
rms_tile-eco: build/rms_tile/eco.odb
rms_tile-gds: build/rms_tile/final.gds
rms_tile-views: build/rms_tile/views/rms_tile_ss.lib
rms_tile: rms_tile-gds rms_tile-views

# Top level
# The top takes the tile's abstract, timing views and GDS, and the kit's SRAM abstracts and typical views,
# from its macros folder. The SRAMs have a typical view only, so every corner reads that one.
HARD_BLOCKS_rms_top = rms_tile
TOP_SRAMS = fakeram7_2048x39 fakeram_256x128
TOP_MACROS = build/rms_top/macros
MACRO_LEFS_rms_top = $(TOP_MACROS)/rms_tile.lef $(foreach sram,$(TOP_SRAMS),$(TOP_MACROS)/$(sram).lef)
MACRO_GDS_rms_top = $(TOP_MACROS)/rms_tile.gds
EMPTY_MACROS_rms_top = $(TOP_SRAMS)
TOP_MACRO_FILES = $(MACRO_LEFS_rms_top) $(MACRO_GDS_rms_top) $(foreach corner,ss tt ff,$(TOP_MACROS)/rms_tile_$(corner).lib \
  $(foreach sram,$(TOP_SRAMS),$(TOP_MACROS)/$(sram)_$(corner).lib))
LEVEL_INPUTS_rms_top = build/rms_top/macros.md5 $(wildcard flow/top/*.tcl) flow/pin_order.txt flow/pin_order_west.txt
TILE_VIEWS = build/rms_tile/views

build/rms_top/macros.md5: FORCE $(TILE_VIEWS)/rms_tile_ss.lib build/rms_tile/final.gds
	@mkdir -p $(TOP_MACROS) build/rms_top/logs
	@cp $(TILE_VIEWS)/rms_tile.lef $(TILE_VIEWS)/rms_tile_ss.lib $(TILE_VIEWS)/rms_tile_tt.lib \
	  $(TILE_VIEWS)/rms_tile_ff.lib $(TOP_MACROS)/
	@cp build/rms_tile/final.gds $(TOP_MACROS)/rms_tile.gds
	@for sram in $(TOP_SRAMS); do \
	  cp $(PLATFORM)/lef/$$sram.lef $(TOP_MACROS)/; \
	  for corner in ss tt ff; do cp $(PLATFORM)/lib/NLDM/$$sram.lib $(TOP_MACROS)/$${sram}_$$corner.lib; done; \
	done
	$(call stamp,$(TOP_MACRO_FILES),$(LAYOUT_VERSION))

$(eval $(call synthesis,rms_top))
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,rms_top,$(stage))))
$(eval $(call views,rms_top))

# Congestion map of the global route
build/rms_top/groute_congestion.png: build/rms_top/groute.odb flow/congestion_map.py
	@echo "rms_top: congestion map"
	@python3 flow/congestion_map.py build/rms_top/groute.guide build/rms_top/placed.def $@ $(firstword $(KIT_LEFS)) $(MACRO_LEFS_rms_top) \
	  > build/rms_top/logs/congestion_map.log 2>&1 || { tail -30 build/rms_top/logs/congestion_map.log; exit 1; }
	@tail -1 build/rms_top/logs/congestion_map.log

# Hand-off views of the block
# The block's netlist instantiates the tile's, so that goes along, with the south edge's pin order.
HANDOFF = build/handoff
HANDOFF_FILES = $(addprefix build/rms_top/views/,rms_top.lef rms_top.v rms_top.spef rms_top_ss.lib rms_top_tt.lib \
  rms_top_ff.lib) build/rms_tile/views/rms_tile.v flow/pin_order.txt

# Hand-off constraints
# The released constraints source the sign-off helper for the mean clock arrival. Each mode's are read on the
# routed top and written out with every clock reference resolved, then read back without the helper and
# compared with the original, so that a failed read-back stops the hand-off.
HANDOFF_MODES = func shift
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),build/rms_top/views/rms_top.$(mode).resolved.sdc)

build/rms_top/views/rms_top.%.resolved.sdc: build/rms_top/views/rms_top_ss.lib constraints/rms_top.%.sdc flow/handoff_sdc.tcl \
  flow/sdc_summary.tcl scripts/check_handoff_sdc.tcl scripts/run_sta.sh
	@echo "rms_top: hand-off constraints, $*"
	@LEVEL=rms_top BUILD=build/rms_top THREADS=$(THREADS) SDC_MODE=$* $(PIN) openroad -no_init -no_splash -exit \
	  flow/handoff_sdc.tcl > build/rms_top/logs/handoff_sdc_$*.log 2>&1 || { tail -30 build/rms_top/logs/handoff_sdc_$*.log; exit 1; }
	@CHECK_THREADS=$(THREADS) $(PIN) scripts/run_sta.sh scripts/check_handoff_sdc.tcl sdc=$@ netlist=build/rms_top/views/rms_top.v \
	  macros=$(TOP_MACROS) reference=build/rms_top/views/rms_top.$*.summary.txt > build/rms_top/logs/handoff_sdc_$*_check.log 2>&1 \
	  || { grep "^handoff_sdc\|^CHECK" build/rms_top/logs/handoff_sdc_$*_check.log; exit 1; }
	@grep "^CHECK" build/rms_top/logs/handoff_sdc_$*_check.log

$(HANDOFF)/rms_top.gds: build/rms_top/final.gds build/rms_top/views/rms_top_ss.lib build/rms_tile/views/rms_tile_ss.lib \
  flow/pin_order.txt $(HANDOFF_SDC)
	@echo "rms_top: hand-off views"
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@cp $(HANDOFF_FILES) $(HANDOFF)/
	@for mode in $(HANDOFF_MODES); do cp build/rms_top/views/rms_top.$$mode.resolved.sdc $(HANDOFF)/rms_top.$$mode.sdc; done
	@cp build/rms_top/final.gds $@

# Top targets
.PHONY: rms_top rms_top-synth rms_top-place rms_top-cts rms_top-groute rms_top-route rms_top-eco rms_top-gds rms_top-views
.PHONY: rms_top-handoff
.PHONY: rms_top-power-sources
rms_top-synth: build/rms_top/synth.v
rms_top-place: build/rms_top/chains.odb
rms_top-cts: build/rms_top/cts.odb
rms_top-groute: build/rms_top/groute_congestion.png
rms_top-route: build/rms_top/route.odb
rms_top-eco: build/rms_top/eco.odb
rms_top-gds: build/rms_top/final.gds
rms_top-views: build/rms_top/views/rms_top_ss.lib
rms_top-handoff: $(HANDOFF)/rms_top.gds
rms_top: rms_top-groute rms_top-gds rms_top-views rms_top-handoff

# Write the routed top's supply feed points into its sign-off configuration
rms_top-power-sources: build/rms_top/final.odb
	@python3 flow/top/power_sources.py build/rms_top/power_sources.toml signoff/rms_top.toml

# Every level from RTL to GDS and views, and sign-off of each
# The top's feed points are written again first, so that they lie on the grid that was just built.
.PHONY: signoff
signoff: rms_tile rms_top rms_top-power-sources
	$(PIN) signoff run signoff/rms_tile.toml
	$(PIN) signoff run signoff/rms_top.toml
	$(MAKE) -k checks check-width-classes

# Layout picture for the README, drawn from the routed top
.PHONY: picture
picture: build/rms_top/final.def flow/picture.tcl
	@echo "rms_top: layout picture"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/rms_top/final.def PICTURE_PNG=doc/rms_top.png PICTURE_RESOLUTION=0.5 \
	  PICTURE_LEFS="$(KIT_LEFS) $(MACRO_LEFS_rms_top)" openroad -exit -no_init flow/picture.tcl \
	  > build/rms_top/logs/picture.log 2>&1 || { tail -30 build/rms_top/logs/picture.log; exit 1; }

# Flow check for CI
# Place the tile and fail on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply.
.PHONY: ci-flow
ci-flow: build/rms_tile/chains.odb
	@for mode in func shift; do \
	  echo "rms_tile: placed design check, mode $$mode"; \
	  MODE=$$mode LEVEL=rms_tile BUILD=build/rms_tile THREADS=$(THREADS) $(LAYOUT) flow/check_placed.tcl \
	    > build/rms_tile/logs/check_placed_$$mode.log 2>&1; status=$$?; \
	  grep "^check" build/rms_tile/logs/check_placed_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Help
.PHONY: help
help:
	@echo "make rms_tile          tile from RTL to GDS and views"
	@echo "make rms_tile-STAGE    tile up to synth, place, cts, route, eco, gds or views"
	@echo "make rms_top           top from RTL to GDS and views, with the tile's, and the hand-off folder"
	@echo "make rms_top-STAGE     top up to synth, place, cts, groute, route, eco, gds, views or handoff"
	@echo "make rms_top-power-sources  supply feed points of the routed top into signoff/rms_top.toml"
	@echo "make signoff           every level to GDS, then sign-off of each and the own checks"
	@echo "make ci-flow           tile through placement, with the placed design check"

.PHONY: FORCE
FORCE:
