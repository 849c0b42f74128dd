# Project checks

# Inputs
# CHECK_STAGE picks the layout that the checks read: placed (after scan stitching) or final.
CHECK_STAGE ?= final
CHECK_THREADS ?= 2
TILE_BUILD ?= build/rms_tile
TOP_BUILD ?= build/rms_top
CHECK_BUILD = build/checks
TILE_DEF = $(TILE_BUILD)/$(CHECK_STAGE).def
TOP_DEF = $(TOP_BUILD)/$(CHECK_STAGE).def
TOP_LEFS = $(wildcard $(TOP_BUILD)/macros/*.lef)
TILE_NETLIST = $(TILE_BUILD)/$(CHECK_STAGE).v
TOP_NETLIST = $(TOP_BUILD)/$(CHECK_STAGE).v
OPENROAD_CHECK = CHECK_THREADS=$(CHECK_THREADS) $(PIN) scripts/run_openroad.sh

# Parasitics for flat timing
# The flow extracts one RC corner, and flat timing reads it at each corner.
TILE_SPEF ?= $(TILE_BUILD)/final.spef
TOP_SPEF ?= $(TOP_BUILD)/final.spef

.PHONY: checks checks-tile checks-top check-rf-share check-weight-latency check-four-state check-flat-timing
.PHONY: check-slvt-tile check-slvt-top check-utilization-tile check-utilization-top
.PHONY: check-floorplan-tile check-floorplan-top check-scan-tile check-scan-top check-long-runs
.PHONY: check-width-classes

checks: checks-tile checks-top check-weight-latency check-four-state check-long-runs
checks-tile: check-rf-share check-slvt-tile check-utilization-tile check-floorplan-tile check-scan-tile
checks-top: check-slvt-top check-utilization-top check-floorplan-top check-scan-top check-flat-timing

# Register file share of the tile
check-rf-share:
	$(OPENROAD_CHECK) scripts/rf_share.tcl $(TILE_DEF) $(TILE_BUILD)/synth.v rms_tile_regfile

# Weight latency from the synthesized netlists
check-weight-latency:
	$(PIN) python3 scripts/weight_latency.py $(TOP_BUILD)/synth.v $(TILE_BUILD)/synth.v --operand 'u_lane/weight_operand'

# SLVT share
check-slvt-tile:
	$(OPENROAD_CHECK) scripts/slvt_share.tcl $(TILE_DEF)
check-slvt-top:
	$(OPENROAD_CHECK) scripts/slvt_share.tcl $(TOP_DEF) $(TOP_LEFS)

# Utilization
check-utilization-tile:
	$(OPENROAD_CHECK) scripts/utilization.tcl $(TILE_DEF)
check-utilization-top:
	$(OPENROAD_CHECK) scripts/utilization.tcl $(TOP_DEF) $(TOP_LEFS)

# Floorplan, pins, keep-outs, chains and layers against the settings
# TOP_USED_SPARES names the list of spare cells that an ECO used, which the check exempts from the ties and open outputs.
TOP_USED_SPARES ?=
check-floorplan-tile:
	$(OPENROAD_CHECK) scripts/check_floorplan.tcl $(TILE_DEF) flow/settings/rms_tile.tcl
check-floorplan-top:
	$(OPENROAD_CHECK) scripts/check_floorplan.tcl $(TOP_DEF) flow/settings/rms_top.tcl $(TOP_LEFS) \
	  $(if $(TOP_USED_SPARES),used_spares=$(TOP_USED_SPARES))

# Scan shift through every chain
check-scan-tile:
	CHECK_THREADS=$(CHECK_THREADS) $(PIN) scripts/scan_shift_sim.sh $(CHECK_BUILD)/rms_tile/scan_$(CHECK_STAGE) \
	  rms_tile 8 $(TILE_NETLIST)
check-scan-top:
	CHECK_THREADS=$(CHECK_THREADS) $(PIN) scripts/scan_shift_sim.sh $(CHECK_BUILD)/rms_top/scan_$(CHECK_STAGE) \
	  rms_top 9 $(TOP_NETLIST) $(TILE_NETLIST)

# Bench sources
# BENCH_SOURCES names a tree whose rtl/ and tb/ the bench runs take instead of the checkout's, for example
# a copy with a change under test.
BENCH_SOURCES ?=
BENCH_TREE = $(if $(BENCH_SOURCES),--sources $(BENCH_SOURCES))
WIDTH_JOBS ?= 4

# Long-line runs at 4,384 to 6,144 pixels, each bit-exact and held to 8 cycles a quad or to the sink's pace
check-long-runs: $(if $(BENCH_SOURCES),$(BENCH_SOURCES)/rtl/rms_top.sv)
	$(PIN) tests/run_bench.sh --long $(BENCH_TREE) long

# Slow-sink runs at every width class of the line store from 5,104 to 6,144 pixels, none of which may let the sink wait
check-width-classes: $(if $(BENCH_SOURCES),$(BENCH_SOURCES)/rtl/rms_top.sv)
	$(PIN) tests/run_widths.sh -j $(WIDTH_JOBS) $(BENCH_TREE)

# Four-state simulation of the RTL after reset
# FOUR_STATE_FILES names other RTL in compile order, for example a patched copy.
FOUR_STATE_FILES ?=
check-four-state:
	$(PIN) scripts/four_state.sh $(CHECK_BUILD)/four_state $(FOUR_STATE_FILES)

# Flat timing of the routed levels, in both modes at SS and FF
# Stitch the parasitics of both levels first, then time each mode and corner in a session of its own.
FLAT_SPEF = $(CHECK_BUILD)/flat_timing/rms_top.stitched.spef

$(FLAT_SPEF): $(TOP_SPEF) $(TILE_SPEF) scripts/stitch_spef.py
	@mkdir -p $(@D)
	$(PIN) python3 scripts/stitch_spef.py --top $(TOP_SPEF) --block $(TILE_SPEF) --cell rms_tile --output $@.part
	@mv $@.part $@

check-flat-timing: $(FLAT_SPEF)
	@status=0; pids=; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    $(OPENROAD_CHECK) scripts/flat_timing.tcl mode=$$mode corner=$$corner top=$(TOP_BUILD)/final.v \
	      tile=$(TILE_BUILD)/final.v sdc=constraints/rms_top.$$mode.sdc macros=$(TOP_BUILD)/macros spef=$(FLAT_SPEF) \
	      > $(CHECK_BUILD)/flat_timing/$$mode.$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -v "^\[WARNING" $(CHECK_BUILD)/flat_timing/*.*.log | grep "^flat_timing\|^CHECK"; \
	exit $$status
