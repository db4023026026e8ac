# Release 1.1: functional ECO on the routed database of release 1.0

ECO_DESIGN := mdc_eco
ECO_BUILD := build/$(ECO_DESIGN)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.py model/*.py model/*.ini)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: eco-source eco-model-test

# Patched copy of the RTL, testbench and model
# rtl/ and tb/ stay as released; the patches apply to a copy under the build folder.
$(ECO_STAMPS)/source: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(stamp)
$(ECO_SRC)/applied: $(ECO_STAMPS)/source
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch --quiet --batch -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
$(ECO_RTL_FILES): $(ECO_SRC)/applied
eco-source: $(ECO_SRC)/applied

# Reference model tests on the patched model
eco-model-test: $(ECO_SRC)/applied
	cd $(ECO_SRC) && python3 -m pytest -q model

# Synthesis of the patched RTL, with the release's script and settings
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
$(ECO_BUILD)/%: LOGS = $(ECO_BUILD)/logs
$(ECO_BUILD)/%: REPORTS = $(ECO_BUILD)/reports
$(ECO_STAMPS)/synth: STAMP_SETTINGS = BANKS=$(BANKS) $(SYNTH_EFFORT) $(ECO_RTL_FILES)
$(ECO_STAMPS)/synth: $(ECO_SRC)/applied $(ECO_RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(TECH_FILES) FORCE
	$(stamp)
$(ECO_NETLIST): $(ECO_STAMPS)/synth
	$(call logged,synth,SYNTH_DIR=$(ECO_BUILD)/synth SYNTH_PARAMETERS="BANKS=$(BANKS)" RTL_FILES="$(ECO_RTL_FILES)" \
		SYNTH_SDC=$(FLOW_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTHESIS))
	@grep -E 'FLOW-040' $(ECO_BUILD)/logs/synth.log || true
eco-synth: $(ECO_NETLIST)

# Registers whose next state the patch changes, and their fan-in cones
ECO_POINTS_FILE := $(ECO_BUILD)/patch/points.tsv
ECO_CONES := $(ECO_BUILD)/patch/cones.tcl
$(ECO_POINTS_FILE): $(NETLIST) $(ECO_NETLIST) $(ECO_POINTS_TOOL)
	@mkdir -p $(@D)
	$(call logged,points,$(ECO_POINTS) --released $(NETLIST) --patched $(ECO_NETLIST) --tech $(TECH) \
		--folder $(ECO_BUILD)/patch/compare --threads $(THREADS) --out $@)
$(ECO_CONES): $(ECO_POINTS_FILE) $(ECO_NETLIST) $(NETLIST) $(BUILD)/final.v flow/function_eco.py
	$(call logged,cones,python3 flow/function_eco.py --netlist $(ECO_NETLIST) --points $< --tech $(TECH) \
		--clocks core_clk ring_clk --released $(NETLIST) --layout $(BUILD)/final.v --out $@)
	@grep '^function_eco: ' $(ECO_BUILD)/logs/cones.log

# ECO stage on the released routed database, to the final views
ECO_FINAL := $(ECO_BUILD)/final.def
$(ECO_STAMPS)/function_eco: flow/function_eco.tcl $(FLOW_COMMON) $(ECO_CONES) $(BUILD)/final.def \
		$(BUILD)/final.spef $(REPORTS)/scan_chains.txt FORCE
	$(stamp)
$(ECO_FINAL): $(ECO_STAMPS)/function_eco
	$(call logged,function_eco,BUILD_DIR=$(ECO_BUILD) RELEASED_DIR=$(BUILD) ECO_PATCH=$(ECO_CONES) \
		$(PLACE_ROUTE) flow/function_eco.tcl)
	@grep -E '^(eco|scan): ' $(ECO_BUILD)/logs/function_eco.log | tail -20
$(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.odb $(ECO_BUILD)/reports/scan_chains.txt: $(ECO_FINAL)
$(BUILD)/final.spef: $(BUILD)/final.def
$(REPORTS)/scan_chains.txt: $(BUILD)/stitch.def

# GDS of release 1.1
ECO_GDS := $(ECO_BUILD)/$(DESIGN).gds
$(ECO_STAMPS)/gds: flow/gds.py $(ECO_FINAL) $(TECH_FILES) FORCE
	$(stamp)
$(ECO_GDS): $(ECO_STAMPS)/gds
	$(call logged,gds,python3 flow/gds.py --def $(ECO_FINAL) --views $(TECH)/libraries.tcl \
		$(addprefix --abstract ,$(MACROS)) --top $(DESIGN) --out $@)
eco-gds: $(ECO_GDS)
eco-layout: $(ECO_FINAL)
.PHONY: eco-layout eco-synth eco-gds
