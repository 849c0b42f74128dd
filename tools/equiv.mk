# Tile equivalence check

# The check runs in the real folder with its inputs in in/, since eqcheck refuses a path through the build
# link and inputs in its working folder.
EQUIV_FOLDER = build/rms_tile/equiv
EQUIV_NETLIST ?= build/rms_tile/placed.v
REFERENCE = TMPDIR=/tmp $(PIN) gatesyn ref

# Libraries at SS, the clock gate of the RTL and every cell of the netlist
EQUIV_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_LIBRARY_DIR)/asap7sc7p5t_,SEQ_$(vt)_SS_nldm_220123.lib \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz))

# Prove the placed netlist, with scan flops and chains, equal to the RTL
.PHONY: ci-equiv
ci-equiv: build/rms_tile/chains.odb tools/rms_tile.equiv.yaml tools/remove_ports.py
	@echo "rms_tile: equivalence reference"
	@rm -rf $(EQUIV_FOLDER)/in $(EQUIV_FOLDER)/job.yaml $(EQUIV_FOLDER)/report.json $(EQUIV_FOLDER)/eqcheck.log
	@mkdir -p $(EQUIV_FOLDER)/in

  # Write the reference without the scan outputs, which the RTL ties low
	@$(REFERENCE) --top rms_tile --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBRARIES)) --remove-port scan_out \
	  --findings $(EQUIV_FOLDER)/in/reference.findings -o $(EQUIV_FOLDER)/in/reference.v $(call rtl_files,rms_tile) \
	  > $(EQUIV_FOLDER)/reference.log 2>&1 || { tail -30 $(EQUIV_FOLDER)/reference.log; exit 1; }

  # Take the chain outputs off a copy of the netlist
	@echo "rms_tile: equivalence netlist $(EQUIV_NETLIST)"
	@python3 tools/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_FOLDER)/in/netlist.v scan_out

  # Copy the synthesis stages, which guide the search
	@cp -r build/rms_tile/synth_stages $(EQUIV_FOLDER)/in/stages

  # Complete the job with the thread count and the libraries
	@{ cat tools/rms_tile.equiv.yaml; echo "threads: $(THREADS)"; echo "liberty_files:"; \
	  for library in $(EQUIV_LIBRARIES); do echo "  - '$$library'"; done; } > $(EQUIV_FOLDER)/job.yaml

  # Pass on exit 0 alone, since 2 (no answer) can hide a real fault
	@echo "rms_tile: equivalence check"
	@cd "$$(readlink -f $(EQUIV_FOLDER))" && $(EQUIVALENCE) --config job.yaml; status=$$?; \
	  if [ $$status -ne 0 ]; then echo "rms_tile: equivalence check failed with exit $$status, see $(EQUIV_FOLDER)/report.json"; fi; \
	  exit $$status
