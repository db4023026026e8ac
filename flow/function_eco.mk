# Release 1.1: functional ECO on the routed database of release 1.0

ECO_DESIGN := mdc_eco
ECO_BUILD := build/$(ECO_DESIGN)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.py model/*.py model/*.ini) tests/cases/model_pack.txt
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
		--folder $(ECO_BUILD)/patch/compare --threads $(ECO_POINTS_THREADS) --out $@)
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

# Equivalence of the ECO's final netlist and the patched RTL, in functional mode
ECO_EQUIVALENCE_DIR := $(ECO_BUILD)/equivalence
$(ECO_EQUIVALENCE_DIR)/passed: $(ECO_BUILD)/final.v $(ECO_NETLIST) tools/equiv_job.py eco/design.json
	@rm -rf $(ECO_EQUIVALENCE_DIR) && mkdir -p $(ECO_EQUIVALENCE_DIR)
	$(call logged,equivalence_job,$(EQUIVALENCE_JOB) --design eco/design.json --tech $(TECH) --netlist $< \
		--parameter BANKS=$(BANKS) --stages $(ECO_BUILD)/synth/stages --folder $(ECO_EQUIVALENCE_DIR) \
		--threads $(THREADS) --files $(ECO_RTL_FILES))
	$(call logged,equivalence,cd $$(realpath $(ECO_EQUIVALENCE_DIR)) && $(EQUIVALENCE) job.yaml)
	@tail -3 $(ECO_BUILD)/logs/equivalence.log
	@touch $@
eco-equivalence: $(ECO_EQUIVALENCE_DIR)/passed
.PHONY: eco-equivalence

# Own checks and RC correlation on the ECO's layout
ECO_CHECK_VARIABLES := CHECK_DIR=build/checks/$(ECO_DESIGN) FINAL_NETLIST=$(ECO_BUILD)/final.v \
	SCAN_CHAIN_LIST=$(ECO_BUILD)/reports/scan_chains.txt RTL_FILES="$(ECO_RTL_FILES)" \
	RESET_X_NETLIST=$(ECO_NETLIST) LAYOUT_DEF=$(ECO_BUILD)/final.def LAYOUT_SPEF=$(ECO_BUILD)/final.spef \
	RESERVED_DEF=$(ECO_BUILD)/final.def
ECO_CORRELATION_VARIABLES := CORRELATION=build/correlation/$(ECO_DESIGN) CORRELATION_DB=$(ECO_BUILD)/final.odb \
	CORRELATION_DEF=$(ECO_BUILD)/final.def SIGNOFF_REPORT=build/signoff/$(ECO_DESIGN)/report.json
.PHONY: eco-own-checks eco-rc-correlation
eco-own-checks:
	@$(own_make) own-checks $(ECO_CHECK_VARIABLES)
eco-rc-correlation:
	@$(own_make) rc-correlation $(ECO_CORRELATION_VARIABLES)

# Routed layouts of release 1.0, which the ECO starts from, and of release 1.1, as released
RELEASE_DEF_SHA256 := e8dc603ad3aaa102bd5dfbe58ddc39ef85febcb8aaeaa2b5b05e16274c374a1d
ECO_RELEASE_DEF_SHA256 := 9a1d3f0f481d42df4dba19ef41407dde07f6abd48158584db19572114b44d75c
.PHONY: release-layout-check
release-layout-check:
	@failed=0; \
	for entry in "1.0 $(BUILD)/final.def $(RELEASE_DEF_SHA256)" "1.1 $(ECO_BUILD)/final.def $(ECO_RELEASE_DEF_SHA256)" \
		"1.2 build/$(DERIVATIVE)/final.def $(DERIVATIVE_RELEASE_DEF_SHA256)"; do \
		set -- $$entry; \
		digest=$$(sha256sum < $$2 | cut -d' ' -f1) || digest=missing; \
		if [ "$$digest" = "$$3" ]; then echo "release-layout-check: $$2 is release $$1's (sha256 $${digest:0:12})"; \
		else echo "release-layout-check: FAIL, $$2 has sha256 $${digest:0:12}, release $$1 has $${3:0:12}"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# Hand-off views of release 1.1, by the release's view rules and read-backs on the ECO's build
ECO_HANDOFF_KEPT := $(ECO_BUILD)/final.def $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v $(ECO_GDS) $(TECH_FILES)
.PHONY: eco-handoff
handoff: eco-handoff
eco-handoff: $(ECO_GDS) $(ECO_FINAL)
	@env $(addprefix -u ,$(filter VIEW_%,$(.VARIABLES))) $(MAKE) --no-print-directory views views-check BUILD=$(ECO_BUILD) \
		TECH=$(TECH) $(addprefix -o ,$(ECO_HANDOFF_KEPT)) 2>&1 | { grep -v 'recipe for target' || true; }

# Floorplan and scan targets on the ECO's layout and chains
.PHONY: eco-check-floorplan
eco-check-floorplan:
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(ECO_BUILD)/final.def \
		--chains $(ECO_BUILD)/reports/scan_chains.txt --settings flow/settings.tcl \
		--layers $(TECH)/layers.tcl --libraries $(TECH)/libraries.tcl

# Sign-off of the patched copy's design description and testbench, for CI
.PHONY: eco-signoff-bench
eco-signoff-bench: $(ECO_SRC)/applied
	signoff run signoff/$(ECO_DESIGN).toml -j $(THREADS) --only lock,design,bench --out build/signoff/$(ECO_DESIGN).bench

# Picture of the ECO's cells on the layout
runs/eco.png: $(ECO_FINAL) $(BUILD)/final.def flow/eco_picture.py
	$(call logged,eco_picture,python3 flow/eco_picture.py --def $(ECO_FINAL) --released $(BUILD)/final.def \
		--removed $(ECO_BUILD)/reports/function_eco.removed.txt --views $(TECH)/libraries.tcl --width 500 --out $@)

# Four-state runs of the patched bench from random start states of the patched design
.PHONY: eco-random-start
eco-random-start: $(ECO_SRC)/applied
	python3 tb/random_start.py --design eco/design.json --seeds 2 --out build/tb/random_start_eco
