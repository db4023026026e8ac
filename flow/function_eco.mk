# Functional ECOs on a released routed database
# Release 1.1 (mdc_eco) is an ECO on release 1.0's layout, and release 1.3 (mdc_eco2) one on
# release 1.1's. Each level takes its start, its patches and the way its edit is found from the
# variables below, and the rules of eco_level.

ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.py model/*.py model/*.ini) tests/cases/model_pack.txt

ECO_DESIGN := mdc_eco
ECO_START := $(BUILD)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESCRIPTION := eco/design.json
ECO_PREFIX := eco_

ECO2_DESIGN := mdc_eco2
ECO2_START := build/$(ECO_DESIGN)
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco2/*.patch))
ECO2_DESCRIPTION := eco2/design.json
ECO2_PREFIX := eco2_
ECO2_EDITED := u_alloc.gen_rows*.u_rows.used_q* u_alloc.gen_rows*.u_rows.row_in_use_q*

# Rules of one ECO level: $(1) is its variable prefix, $(2) its target prefix
define eco_level
$(1)_BUILD := build/$$($(1)_DESIGN)
$(1)_SRC := $$($(1)_BUILD)/src
$(1)_STAMPS := $$($(1)_BUILD)/stamps
$(1)_RTL_FILES := $$(shell python3 -c 'import json; print(" ".join(json.load(open("$$($(1)_DESCRIPTION)"))["files"]))')
$(1)_NETLIST := $$($(1)_BUILD)/synth/$(DESIGN).v
$(1)_FINAL := $$($(1)_BUILD)/final.def
$(1)_GDS := $$($(1)_BUILD)/$(DESIGN).gds
$(1)_EQUIVALENCE_DIR := $$($(1)_BUILD)/equivalence

.PHONY: $(2)-collision-case $(2)-source $(2)-model-test $(2)-synth $(2)-layout $(2)-gds $(2)-equivalence $(2)-own-checks \
	$(2)-rc-correlation $(2)-handoff $(2)-views-check-cases $(2)-check-floorplan $(2)-signoff-bench $(2)-random-start $(2)-bench-verilator

# Patched copy of the RTL, testbench and model
# rtl/ and tb/ stay as released; the patches apply to a copy under the build folder.
$$($(1)_STAMPS)/source: $(ECO_COPIED) $$($(1)_PATCHES) FORCE
	$$(stamp)
$$($(1)_SRC)/applied: $$($(1)_STAMPS)/source
	@rm -rf $$($(1)_SRC) && mkdir -p $$($(1)_SRC)
	@cp --parents $(ECO_COPIED) $$($(1)_SRC)
	@for patch in $$($(1)_PATCHES); do \
		echo "$(2): applying $$$$patch"; \
		patch --quiet --batch -p1 -d $$($(1)_SRC) < $$$$patch || { echo "$(2): $$$$patch does not apply"; exit 1; }; \
	done
	@touch $$@
$$($(1)_RTL_FILES): $$($(1)_SRC)/applied
$(2)-source: $$($(1)_SRC)/applied

# Reference model tests on the patched model
$(2)-model-test: $$($(1)_SRC)/applied
	cd $$($(1)_SRC) && python3 -m pytest -q model

# Synthesis of the patched RTL, with the release's script and settings
$$($(1)_BUILD)/%: LOGS = $$($(1)_BUILD)/logs
$$($(1)_BUILD)/%: REPORTS = $$($(1)_BUILD)/reports
$$($(1)_STAMPS)/synth: STAMP_SETTINGS = BANKS=$(BANKS) $(SYNTH_EFFORT) $$(call synth_files,$$($(1)_RTL_FILES))
$$($(1)_STAMPS)/synth: $$($(1)_SRC)/applied $$(call synth_files,$$($(1)_RTL_FILES)) tools/synth.tcl $(FLOW_SDC) $(TECH_FILES) FORCE
	$$(stamp)
$$($(1)_NETLIST): $$($(1)_STAMPS)/synth
	$$(call logged,synth,SYNTH_DIR=$$($(1)_BUILD)/synth SYNTH_PARAMETERS="BANKS=$(BANKS)" RTL_FILES="$$(call synth_files,$$($(1)_RTL_FILES))" \
		SYNTH_SDC=$(FLOW_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTHESIS))
	@grep -E 'FLOW-040' $$($(1)_BUILD)/logs/synth.log || true
$(2)-synth: $$($(1)_NETLIST)

# ECO stage on the start's routed database, to the final views
$$($(1)_STAMPS)/function_eco: STAMP_SETTINGS = $$($(1)_EDITED)
$$($(1)_STAMPS)/function_eco: flow/function_eco.tcl $(FLOW_COMMON) $$($(1)_PATCH_DATA) $$($(1)_START)/final.def \
		$$($(1)_START)/final.spef $$($(1)_START)/reports/scan_chains.txt FORCE
	$$(stamp)
$$($(1)_FINAL): $$($(1)_STAMPS)/function_eco
	$$(call logged,function_eco,BUILD_DIR=$$($(1)_BUILD) RELEASED_DIR=$$($(1)_START) ECO_PATCH=$$($(1)_PATCH_DATA) \
		ECO_PREFIX=$$($(1)_PREFIX) ECO_EDITED="$$($(1)_EDITED)" $(PLACE_ROUTE) flow/function_eco.tcl)
	@grep -E '^(eco|scan): ' $$($(1)_BUILD)/logs/function_eco.log | tail -20
$$($(1)_BUILD)/final.v $$($(1)_BUILD)/final.spef $$($(1)_BUILD)/final.odb $$($(1)_BUILD)/reports/scan_chains.txt: $$($(1)_FINAL)
$(2)-layout: $$($(1)_FINAL)

# The stage on patch data whose first new cell and first new net take names that the start
# holds, which must stop before any edit
$(2)-collision-case: $$($(1)_PATCH_DATA) $$($(1)_START)/final.def
	@mkdir -p $$($(1)_BUILD)/cases/collision
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		leaf = re.search(r"set eco_leaves \{\n\s*\{\{(\S+)\} pin \{(\S+)\}", text); \
		cell = re.search(r"set eco_cells \{\n\s*\{\{(\S+)\}", text); \
		net = re.search(r"\} (?:Y|QN|Q|CON|SN) \{($$($(1)_PREFIX)\S+)\}\}", text); \
		text = text.replace(cell.group(1), leaf.group(2)).replace(net.group(1), "_000001_"); \
		open(sys.argv[2], "w").write(text)' $$< $$($(1)_BUILD)/cases/collision/patch.tcl
	@if BUILD_DIR=$$($(1)_BUILD)/cases/collision RELEASED_DIR=$$($(1)_START) ECO_PATCH=$$($(1)_BUILD)/cases/collision/patch.tcl \
		ECO_PREFIX=$$($(1)_PREFIX) $(PLACE_ROUTE) flow/function_eco.tcl > $$($(1)_BUILD)/cases/collision/stage.log 2>&1; then \
		echo "$(2)-collision-case: the stage ran on colliding names"; exit 1; fi
	@grep '^eco: FAIL' $$($(1)_BUILD)/cases/collision/stage.log
	@grep -q '^eco: FAIL, new cell .* already exists in the start' $$($(1)_BUILD)/cases/collision/stage.log \
		&& grep -q '^eco: FAIL, new net _000001_ already exists in the start' $$($(1)_BUILD)/cases/collision/stage.log \
		|| { echo "$(2)-collision-case: the stage did not stop on the colliding names"; exit 1; }
	@echo "$(2)-collision-case: stopped as expected"

# GDS of the level
$$($(1)_STAMPS)/gds: flow/gds.py $$($(1)_FINAL) $(TECH_FILES) FORCE
	$$(stamp)
$$($(1)_GDS): $$($(1)_STAMPS)/gds
	$$(call logged,gds,python3 flow/gds.py --def $$($(1)_FINAL) --views $(TECH)/libraries.tcl \
		$(addprefix --abstract ,$(MACROS)) --top $(DESIGN) --out $$@)
$(2)-gds: $$($(1)_GDS)

# Equivalence of the ECO's final netlist and the patched RTL, in functional mode
$$($(1)_EQUIVALENCE_DIR)/passed: $$($(1)_BUILD)/final.v $$($(1)_NETLIST) tools/equiv_job.py $$($(1)_DESCRIPTION)
	@rm -rf $$($(1)_EQUIVALENCE_DIR) && mkdir -p $$($(1)_EQUIVALENCE_DIR)
	$$(call logged,equivalence_job,$(EQUIVALENCE_JOB) --design $$($(1)_DESCRIPTION) --tech $(TECH) --netlist $$< \
		--parameter BANKS=$(BANKS) --stages $$($(1)_BUILD)/synth/stages --folder $$($(1)_EQUIVALENCE_DIR) \
		--threads $(THREADS) --files $$(call synth_files,$$($(1)_RTL_FILES)))
	$$(call logged,equivalence,cd $$$$(realpath $$($(1)_EQUIVALENCE_DIR)) && $(EQUIVALENCE) job.yaml)
	@tail -3 $$($(1)_BUILD)/logs/equivalence.log
	@touch $$@
$(2)-equivalence: $$($(1)_EQUIVALENCE_DIR)/passed

# Own checks and RC correlation on the ECO's layout
$(2)-own-checks:
	@$$(own_make) own-checks CHECK_DIR=build/checks/$$($(1)_DESIGN) FINAL_NETLIST=$$($(1)_BUILD)/final.v \
		SCAN_CHAIN_LIST=$$($(1)_BUILD)/reports/scan_chains.txt RTL_FILES="$$($(1)_RTL_FILES)" \
		RESET_X_NETLIST=$$($(1)_NETLIST) LAYOUT_DEF=$$($(1)_BUILD)/final.def LAYOUT_SPEF=$$($(1)_BUILD)/final.spef \
		RESERVED_DEF=$$($(1)_BUILD)/final.def
$(2)-rc-correlation:
	@$$(own_make) rc-correlation CORRELATION=build/correlation/$$($(1)_DESIGN) CORRELATION_DB=$$($(1)_BUILD)/final.odb \
		CORRELATION_DEF=$$($(1)_BUILD)/final.def SIGNOFF_REPORT=build/signoff/$$($(1)_DESIGN)/report.json

# Hand-off views of the level, by the release's view rules and read-backs on the ECO's build
handoff: $(2)-handoff
$(2)-handoff: $$($(1)_GDS) $$($(1)_FINAL)
	@env $$(addprefix -u ,$$(filter VIEW_%,$$(.VARIABLES))) $$(MAKE) --no-print-directory views views-check \
		BUILD=$$($(1)_BUILD) TECH=$(TECH) $$(addprefix -o ,$$($(1)_BUILD)/final.def $$($(1)_BUILD)/final.odb \
		$$($(1)_BUILD)/final.v $$($(1)_GDS) $(TECH_FILES)) 2>&1 | { grep -v 'recipe for target' || true; }

# The bad-view cases on the level's views, each of which must fail its read-back
$(2)-views-check-cases: $$($(1)_GDS) $$($(1)_FINAL)
	@env $$(addprefix -u ,$$(filter VIEW_%,$$(.VARIABLES))) $$(MAKE) --no-print-directory views-check-cases \
		BUILD=$$($(1)_BUILD) TECH=$(TECH) $$(addprefix -o ,$$($(1)_BUILD)/final.def $$($(1)_BUILD)/final.odb \
		$$($(1)_BUILD)/final.v $$($(1)_GDS) $(TECH_FILES)) 2>&1 | { grep -v 'recipe for target' || true; }

# Floorplan and scan targets on the ECO's layout and chains
$(2)-check-floorplan:
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $$($(1)_BUILD)/final.def \
		--chains $$($(1)_BUILD)/reports/scan_chains.txt --settings flow/settings.tcl \
		--layers $(TECH)/layers.tcl --libraries $(TECH)/libraries.tcl

# Sign-off of the patched copy's design description and testbench, for CI
$(2)-signoff-bench: $$($(1)_SRC)/applied
	signoff run signoff/$$($(1)_DESIGN).toml -j $(THREADS) --only lock,design,bench --out build/signoff/$$($(1)_DESIGN).bench

# Four-state runs of the patched bench from random start states of the patched design
$(2)-random-start: $$($(1)_SRC)/applied
	python3 tb/random_start.py --design $$($(1)_DESCRIPTION) --seeds 2 --out build/tb/random_start_$(2)

# The patched bench in Verilator with the kit's cell models
$(2)-bench-verilator: $$($(1)_SRC)/applied
	python3 tb/verilator_bench.py --design $$($(1)_DESCRIPTION) --threads $(THREADS) --out build/tb/verilator_$(2)
endef

# Release 1.1's edit: the changed registers' fan-in cones, copied from the patch's synthesis
ECO_POINTS_FILE := build/$(ECO_DESIGN)/patch/points.tsv
ECO_PATCH_DATA := build/$(ECO_DESIGN)/patch/cones.tcl
$(ECO_POINTS_FILE): $(NETLIST) build/$(ECO_DESIGN)/synth/$(DESIGN).v $(ECO_POINTS_TOOL)
	@mkdir -p $(@D)
	$(call logged,points,$(ECO_POINTS) --released $(NETLIST) --patched build/$(ECO_DESIGN)/synth/$(DESIGN).v --tech $(TECH) \
		--folder build/$(ECO_DESIGN)/patch/compare --threads $(ECO_POINTS_THREADS) --out $@)
$(ECO_PATCH_DATA): $(ECO_POINTS_FILE) build/$(ECO_DESIGN)/synth/$(DESIGN).v $(NETLIST) $(BUILD)/final.v flow/function_eco.py
	$(call logged,cones,python3 flow/function_eco.py --netlist build/$(ECO_DESIGN)/synth/$(DESIGN).v --points $< \
		--tech $(TECH) --clocks core_clk ring_clk --released $(NETLIST) --layout $(BUILD)/final.v --out $@)
	@grep '^function_eco: ' build/$(ECO_DESIGN)/logs/cones.log

# Release 1.3's edit: loads moved onto the release decision in each bank, found and checked by
# simulating the start's final netlist against the patched RTL's gates, and the registers left
# over copied from the patch's synthesis
ECO2_REFERENCE := build/$(ECO2_DESIGN)/patch/reference.json
ECO2_PATCH_DATA := build/$(ECO2_DESIGN)/patch/rewire.tcl
$(ECO2_REFERENCE): build/$(ECO2_DESIGN)/src/applied flow/reference_gates.tcl $(SYNTH_SYNCHRONIZER)
	@mkdir -p $(@D)
	$(call logged,reference,REFERENCE_FILES="$(call synth_files,$(ECO2_RTL_FILES))" REFERENCE_PARAMETERS="BANKS=$(BANKS)" \
		REFERENCE_OUT=$@ $(REFERENCE_GATES) flow/reference_gates.tcl)
$(ECO2_PATCH_DATA): $(ECO2_REFERENCE) eco2/rewire.json build/$(ECO_DESIGN)/final.v build/$(ECO2_DESIGN)/synth/$(DESIGN).v \
		flow/function_eco_rewire.py flow/function_eco.py
	$(call logged,rewire,python3 flow/function_eco_rewire.py --start build/$(ECO_DESIGN)/final.v --reference $< \
		--rule eco2/rewire.json --patched build/$(ECO2_DESIGN)/synth/$(DESIGN).v --tech $(TECH) --prefix $(ECO2_PREFIX) \
		--ignore-output scan_out --out $@)
	@grep '^function_eco_rewire: ' build/$(ECO2_DESIGN)/logs/rewire.log

# The same edit with the loads moved onto the wrong net, which the comparison must refuse
.PHONY: eco2-rewire-case
eco2-rewire-case: $(ECO2_REFERENCE) build/$(ECO_DESIGN)/final.v build/$(ECO2_DESIGN)/synth/$(DESIGN).v
	@mkdir -p build/$(ECO2_DESIGN)/cases/rewire
	@if python3 flow/function_eco_rewire.py --start build/$(ECO_DESIGN)/final.v --reference $< \
		--rule tests/cases/rewire_wrong_net.json --patched build/$(ECO2_DESIGN)/synth/$(DESIGN).v --tech $(TECH) \
		--prefix $(ECO2_PREFIX) --ignore-output scan_out --out build/$(ECO2_DESIGN)/cases/rewire/patch.tcl \
		> build/$(ECO2_DESIGN)/cases/rewire/rewire.log 2>&1; then \
		echo "eco2-rewire-case: the wrong moves were accepted"; exit 1; fi
	@grep 'FAIL' build/$(ECO2_DESIGN)/cases/rewire/rewire.log
	@grep -q 'FAIL, after the moves .* still differ' build/$(ECO2_DESIGN)/cases/rewire/rewire.log \
		|| { echo "eco2-rewire-case: the generator stopped for another reason"; exit 1; }
	@echo "eco2-rewire-case: refused as expected"

$(eval $(call eco_level,ECO,eco))
$(eval $(call eco_level,ECO2,eco2))

# Start files that the stages read, made by their own levels' rules
$(BUILD)/final.spef: $(BUILD)/final.def
$(REPORTS)/scan_chains.txt: $(BUILD)/stitch.def

# Routed layouts and GDS of the released levels, which later work must rebuild unchanged
# The GDS is written without time stamps, so each build of a release gives its bytes.
RELEASE_DEF_SHA256 := e8dc603ad3aaa102bd5dfbe58ddc39ef85febcb8aaeaa2b5b05e16274c374a1d
ECO_RELEASE_DEF_SHA256 := 9a1d3f0f481d42df4dba19ef41407dde07f6abd48158584db19572114b44d75c
ECO2_RELEASE_DEF_SHA256 := 784d02658e91736b075dea09fdcda312674644f540ec2e37f8cddd3e407522a9
RELEASE_GDS_SHA256 := 218e4aadd92f0b5f8c59a4faf225ee25dce92150ffa9571fb541366746f5b5b4
ECO_RELEASE_GDS_SHA256 := 9fd56b38daef3df6e3ea959353a9eab1e1f5c7f9b042644ab39aa3ee8a4b97e8
DERIVATIVE_RELEASE_GDS_SHA256 := 218947202fe0bb47b77d88067244d62ab034dafbaf70bc0147bac73e847ff42a
ECO2_RELEASE_GDS_SHA256 := e8d494e14ab85688d66a07e341646483ce9927bf40ba11ccbb75f5536b83875a
SPARES_RELEASE_GDS_SHA256 := bb73b5e11132b8ecf3c8e8ea8fb5750ed784c833fe0f86eeb055733a9f608bcc
ECO3_RELEASE_GDS_SHA256 := a356316905dad5644109c9f2574cb8ccea8a04a42a2149bb864e35715e78b58b
RELEASE_LAYOUTS = "1.0 $(BUILD)/final.def $(RELEASE_DEF_SHA256)" "1.1 $(ECO_FINAL) $(ECO_RELEASE_DEF_SHA256)" \
	"1.2 build/$(DERIVATIVE)/final.def $(DERIVATIVE_RELEASE_DEF_SHA256)" "1.3 $(ECO2_FINAL) $(ECO2_RELEASE_DEF_SHA256)" \
	"1.4 build/$(SPARES)/final.def $(SPARES_RELEASE_DEF_SHA256)" "1.5 $(ECO3_FINAL) $(ECO3_RELEASE_DEF_SHA256)" \
	"1.0 $(GDS) $(RELEASE_GDS_SHA256)" "1.1 $(ECO_GDS) $(ECO_RELEASE_GDS_SHA256)" \
	"1.2 build/$(DERIVATIVE)/$(DERIVATIVE).gds $(DERIVATIVE_RELEASE_GDS_SHA256)" "1.3 $(ECO2_GDS) $(ECO2_RELEASE_GDS_SHA256)" \
	"1.4 build/$(SPARES)/$(TOP_NAME).gds $(SPARES_RELEASE_GDS_SHA256)" "1.5 $(ECO3_GDS) $(ECO3_RELEASE_GDS_SHA256)"
.PHONY: release-layout-check
release-layout-check:
	@failed=0; \
	for entry in $(RELEASE_LAYOUTS); do \
		set -- $$entry; \
		digest=$$(sha256sum < $$2 | cut -d' ' -f1) || digest=missing; \
		if [ "$$digest" = "$$3" ]; then echo "release-layout-check: $$2 is release $$1's (sha256 $${digest:0:12})"; \
		else echo "release-layout-check: FAIL, $$2 has sha256 $${digest:0:12}, release $$1 has $${3:0:12}"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# Pictures of the ECOs' cells on their layouts
runs/eco.png: $(ECO_FINAL) $(BUILD)/final.def flow/eco_picture.py
	$(call logged,eco_picture,python3 flow/eco_picture.py --def $(ECO_FINAL) --released $(BUILD)/final.def \
		--removed $(ECO_BUILD)/reports/function_eco.removed.txt --views $(TECH)/libraries.tcl --width 500 --out $@)
runs/eco2.png: $(ECO2_FINAL) $(ECO_FINAL) flow/eco_picture.py
	$(call logged,eco2_picture,python3 flow/eco_picture.py --def $(ECO2_FINAL) --released $(ECO_FINAL) \
		--removed $(ECO2_BUILD)/reports/function_eco.removed.txt --views $(TECH)/libraries.tcl --width 500 --mark 3 --out $@)
