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

FLOW_COMMON = flow/load.tcl flow/report_area.tcl

# Layout stages in order, each with the database that it reads
LAYOUT_STAGES = floorplan scan pdn place chains cts groute route finish
input_floorplan = synth.v
input_scan = floorplan.odb
input_pdn = scan.odb
input_place = pdn.odb
input_chains = place.odb
input_cts = chains.odb
input_groute = cts.odb
input_route = groute.odb
input_finish = route.odb
output_finish = final.odb

# Synthesis of a level
define synthesis
build/$(1)/synth.md5: FORCE $(call rtl_files,$(1)) tools/synth.tcl flow/settings/$(1).tcl constraints/$(1).func.sdc
	$$(call stamp,$$(filter-out FORCE,$$^),$(SYNTH_VERSION))

build/$(1)/synth.v: build/$(1)/synth.md5
	@test -n "$(call rtl_files,$(1))" || { echo "$(1): no RTL list (designs/$(1).json or RTL_FILES_$(1))"; exit 1; }
	@echo "$(1): synthesis"
	@start=$$$$(date +%s); \
	  $(SYNTH) $(1) build/$(1) $(THREADS) constraints/$(1).func.sdc $(call rtl_files,$(1)) \
	  > build/$(1)/logs/synth.log 2>&1 || { tail -30 build/$(1)/logs/synth.log; exit 1; }; \
	  echo $$$$(( $$$$(date +%s) - start )) > build/$(1)/logs/synth.seconds
	@grep -E "FLOW-04[0-2]" build/$(1)/logs/synth.log
endef

# Layout stage of a level
define layout_stage
build/$(1)/$(2).md5: FORCE build/$(1)/$(input_$(2)) flow/$(2).tcl $(FLOW_COMMON) flow/settings/$(1).tcl constraints/$(1).func.sdc
	$$(call stamp,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))

build/$(1)/$(or $(output_$(2)),$(2).odb): build/$(1)/$(2).md5
	$$(call run_stage,$(1),$(2))
endef

# Views of a level, one corner a session
define views
build/$(1)/views/$(1).views.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	@{ echo "# Generated from $$< without set_driving_cell"; grep -v "^set_driving_cell" $$<; } > $$@

build/$(1)/views.md5: FORCE build/$(1)/final.odb build/$(1)/views/$(1).views.sdc flow/views.tcl $(FLOW_COMMON) flow/settings/$(1).tcl
	$$(call stamp,$$(filter-out FORCE,$$^),$(LAYOUT_VERSION))

build/$(1)/views/$(1)_ss.lib: build/$(1)/views.md5
	@for corner in ss tt ff; do \
	  echo "$(1): views at $$$$corner"; \
	  VIEW_CORNER=$$$$corner LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) $(LAYOUT) flow/views.tcl \
	    > build/$(1)/logs/views_$$$$corner.log 2>&1 || { tail -30 build/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	done
	@cp constraints/$(1).func.sdc constraints/$(1).shift.sdc build/$(1)/views/

build/$(1)/final.gds: build/$(1)/final.odb flow/gds.py
	@echo "$(1): GDS"
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd design=build/$(1)/final.def -rd output=$$@ \
	  -rd lefs="$(KIT_LEFS) $(wildcard build/$(1)/macros/*.lef)" -rd gds="$(KIT_GDS) $(wildcard build/$(1)/macros/*.gds)" \
	  -rd tech=$(KIT_LAYERS) > build/$(1)/logs/gds.log 2>&1 || { tail -30 build/$(1)/logs/gds.log; exit 1; }
endef

$(eval $(call synthesis,rms_tile))
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,rms_tile,$(stage))))
$(eval $(call views,rms_tile))

# Tile targets
.PHONY: rms_tile rms_tile-synth rms_tile-place rms_tile-cts rms_tile-route rms_tile-gds rms_tile-views
rms_tile-synth: build/rms_tile/synth.v
rms_tile-place: build/rms_tile/chains.odb
rms_tile-cts: build/rms_tile/cts.odb
rms_tile-route: build/rms_tile/route.odb
rms_tile-gds: build/rms_tile/final.gds
rms_tile-views: build/rms_tile/views/rms_tile_ss.lib
rms_tile: rms_tile-gds rms_tile-views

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
	@echo "make rms_tile-STAGE    tile up to synth, place, cts, route, gds or views"
	@echo "make ci-flow           tile through placement, with the placed design check"

.PHONY: FORCE
FORCE:
