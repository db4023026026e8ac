# Release 1.5: a statistics window in metal only, on release 1.4's layout

ECO3 := mdc_eco3
ECO3_BUILD := build/$(ECO3)
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES := $(SPARES_PATCHES) $(sort $(wildcard eco3/*.patch))
ECO3_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco3/design.json"))["files"]))')

.PHONY: mdc_eco3-source mdc_eco3-model-test mdc_eco3-signoff-bench mdc_eco3-random-start mdc_eco3-bench-verilator

# Patched copy of the RTL, testbench and model
# Release 1.4's patches apply first, then the level's own.
$(ECO3_BUILD)/stamps/source: $(SPARES_COPIED) $(ECO3_PATCHES) FORCE
	$(stamp)
$(ECO3_SRC)/applied: $(ECO3_BUILD)/stamps/source
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	@cp --parents $(SPARES_COPIED) $(ECO3_SRC)
	@for patch in $(ECO3_PATCHES); do \
		echo "$(ECO3): applying $$patch"; \
		patch --quiet --batch -p1 -d $(ECO3_SRC) < $$patch || { echo "$(ECO3): $$patch does not apply"; exit 1; }; \
	done
	@touch $@
$(ECO3_RTL_FILES): $(ECO3_SRC)/applied
mdc_eco3-source: $(ECO3_SRC)/applied

# Reference model tests
mdc_eco3-model-test: $(ECO3_SRC)/applied
	cd $(ECO3_SRC) && python3 -m pytest -q model

# Sign-off of the design description and the testbench, for CI
mdc_eco3-signoff-bench: $(ECO3_SRC)/applied
	signoff run signoff/$(ECO3).toml -j $(THREADS) --only lock,design,bench --out build/signoff/$(ECO3).bench

# Four-state runs of the bench from random start states
mdc_eco3-random-start: $(ECO3_SRC)/applied
	python3 tb/random_start.py --design eco3/design.json --seeds 2 --out build/tb/random_start_$(ECO3)

# The bench in Verilator with the kit's cell models
mdc_eco3-bench-verilator: $(ECO3_SRC)/applied
	python3 tb/verilator_bench.py --design eco3/design.json --threads $(THREADS) --out build/tb/verilator_$(ECO3)

# Synthesis of the patched RTL, with the release's script and settings
# The layout is not built from it: it is the reference that equivalence and the sign-off command
# compare the changed layout's netlist with.
ECO3_NETLIST := $(ECO3_BUILD)/synth/$(TOP_NAME).v
$(ECO3_BUILD)/%: LOGS = $(ECO3_BUILD)/logs
$(ECO3_BUILD)/%: REPORTS = $(ECO3_BUILD)/reports
$(ECO3_BUILD)/stamps/synth: STAMP_SETTINGS = BANKS=8 $(SYNTH_EFFORT) $(call synth_files,$(ECO3_RTL_FILES))
$(ECO3_BUILD)/stamps/synth: $(ECO3_SRC)/applied $(call synth_files,$(ECO3_RTL_FILES)) tools/synth.tcl $(FLOW_SDC) FORCE
	$(stamp)
$(ECO3_NETLIST): $(ECO3_BUILD)/stamps/synth
	$(call logged,synth,SYNTH_DIR=$(ECO3_BUILD)/synth SYNTH_PARAMETERS="BANKS=8" RTL_FILES="$(call synth_files,$(ECO3_RTL_FILES))" \
		SYNTH_SDC=$(FLOW_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) TECH_DIR=$(SPARES_BUILD)/tech $(SYNTHESIS))
mdc_eco3-synth: $(ECO3_NETLIST)

# The change in metal only on release 1.4's routed database
# The edit maps onto spares of the start's spare list, the edited netlist is proved equal to the
# patched RTL, and only then are the changed nets routed, with every other net held.
ECO3_START := $(SPARES_BUILD)
ECO3_START_LIST := $(ECO3_START)/handoff/mdc_spares.tsv
ECO3_ECO := $(ECO3_BUILD)/metal_eco
ECO3_MAP := $(ECO3_ECO)/edit_map.tcl
ECO3_REPORTS := $(ECO3_BUILD)/reports
ECO3_ENV := BUILD_DIR=$(ECO3_BUILD) TECH_DIR=$(ECO3_START)/tech LEVEL_SETTINGS=flow/settings_mdc_spares.tcl TOP=$(TOP_NAME) \
	START_DIR=$(ECO3_START) ECO_MAP=$(ECO3_MAP)
ECO3_FINAL := $(ECO3_BUILD)/final.def
# Release 1.5's final DEF, which later work must rebuild unchanged (release-layout-check)
ECO3_RELEASE_DEF_SHA256 := c7c569563ca331530361f83fe4ea0d221ebedf1461bc429c6e1d2d0ea6acce3b
ECO3_GDS := $(ECO3_BUILD)/$(TOP_NAME).gds
ECO3_LEFS = $(shell sed -n 's/^set cell_lefs {\(.*\)}/\1/p' $(ECO3_START)/tech/libraries.tcl)
ECO3_TECH_LEF = $(shell sed -n 's/^set tech_lef \(.*\)/\1/p' $(ECO3_START)/tech/libraries.tcl)

$(ECO3_START_LIST):
	@$(MAKE) --no-print-directory spare-list

# Map the edit onto spares
$(ECO3_BUILD)/stamps/metal_eco_map: flow/metal_eco.py eco3/edit.json $(ECO3_START)/final.def $(ECO3_START)/final.spef \
		$(ECO3_START_LIST) $(ECO3_START)/reports/spares.txt FORCE
	$(stamp)
$(ECO3_MAP): $(ECO3_BUILD)/stamps/metal_eco_map
	@mkdir -p $(ECO3_ECO) $(ECO3_REPORTS)
	$(call logged,metal_eco_map,python3 flow/metal_eco.py --def $(ECO3_START)/final.def --spares $(ECO3_START_LIST) \
		--edit eco3/edit.json --spef $(ECO3_START)/final.spef --roots $(ECO3_REPORTS)/metal_eco.roots.tsv \
		--stage-list $(ECO3_START)/reports/spares.txt --free-list $(ECO3_ECO)/spares_free.txt \
		--map $@ --table $(ECO3_REPORTS)/metal_eco.spares.tsv)
	@grep '^metal_eco: ' $(ECO3_BUILD)/logs/metal_eco_map.log | tail -3

# Edit the start's netlist in the layout database
$(ECO3_BUILD)/stamps/metal_eco_edit: flow/metal_eco.tcl $(ECO3_MAP) $(ECO3_START)/final.odb $(FLOW_COMMON) FORCE
	$(stamp)
$(ECO3_ECO)/edit.v $(ECO3_ECO)/edit.def $(ECO3_ECO)/start.guide &: $(ECO3_BUILD)/stamps/metal_eco_edit
	$(call logged,metal_eco_edit,$(ECO3_ENV) $(PLACE_ROUTE) flow/metal_eco.tcl)

# Prove the edited netlist equal to the patched RTL before routing
# Registers that nothing reads must be exactly the start's spare flip-flops less those used.
# $(call eco3_equivalence,NETLIST,FOLDER)
define eco3_equivalence
$(2)/passed: $(1) $(ECO3_MAP) tools/equiv_job.py tools/equiv_result.py $(ECO3_RTL_FILES) eco3/design.json
	@rm -rf $(2) && mkdir -p $(2)
	$$(call logged,$(notdir $(2))_job,$(EQUIVALENCE_JOB) --tech $(ECO3_START)/tech --netlist $(1) \
		--design eco3/design.json --parameter BANKS=8 --folder $(2) --threads $(THREADS) \
		--spares $(ECO3_ECO)/spares_free.txt --files $(call synth_files,$(ECO3_RTL_FILES)))
	$$(call logged,$(notdir $(2)),cd $$$$(realpath $(2)) && $(EQUIVALENCE) job.yaml)
	@tail -1 $(ECO3_BUILD)/logs/$(notdir $(2)).log | cut -c1-300
	@$(EQUIVALENCE_RESULT) --folder $(2) | tee $(2)/result.txt
	@touch $$@
endef
$(eval $(call eco3_equivalence,$(ECO3_ECO)/edit.v,$(ECO3_BUILD)/equivalence_edit))
$(eval $(call eco3_equivalence,$(ECO3_BUILD)/final.v,$(ECO3_BUILD)/equivalence_final))

# Route the new nets and branches with every other net held, splice them into the start's layout
# and check the result against the start
$(ECO3_BUILD)/stamps/metal_eco_route: flow/metal_eco_def.py flow/metal_eco_route.tcl flow/metal_eco_final.tcl \
		$(ECO3_ECO)/edit.def $(ECO3_BUILD)/equivalence_edit/passed FORCE
	$(stamp)
$(ECO3_FINAL) $(ECO3_BUILD)/final.v $(ECO3_BUILD)/final.spef $(ECO3_BUILD)/final.odb &: $(ECO3_BUILD)/stamps/metal_eco_route
	$(call logged,metal_eco_hold,python3 flow/metal_eco_def.py hold --start $(ECO3_START)/final.def \
		--edit-def $(ECO3_ECO)/edit.def --map $(ECO3_MAP) --lefs $(ECO3_LEFS) --plan $(ECO3_ECO)/plan.json \
		--out $(ECO3_ECO)/scratch.def)
	$(call logged,metal_eco_route,$(ECO3_ENV) $(PLACE_ROUTE) flow/metal_eco_route.tcl)
	$(call logged,metal_eco_splice,python3 flow/metal_eco_def.py splice --start $(ECO3_START)/final.def \
		--routed $(ECO3_ECO)/routed.def --plan $(ECO3_ECO)/plan.json --out $(ECO3_ECO)/spliced.def)
	$(call logged,metal_eco_guides,python3 flow/metal_eco_def.py guides --start-guides $(ECO3_ECO)/start.guide \
		--routed-guides $(ECO3_ECO)/routed.guide --map $(ECO3_MAP) --out $(ECO3_ECO)/final.guide)
	@grep '^metal_eco_def: ' $(ECO3_BUILD)/logs/metal_eco_guides.log
	$(call logged,metal_eco_final,$(ECO3_ENV) $(PLACE_ROUTE) flow/metal_eco_final.tcl)
	@python3 flow/metal_eco_def.py compare --start $(ECO3_START)/final.def --final $(ECO3_FINAL) --map $(ECO3_MAP) \
		--tech-lef $(ECO3_TECH_LEF) \
		| tee $(ECO3_REPORTS)/metal_eco.compare.txt
mdc_eco3-layout: $(ECO3_FINAL)
mdc_eco3-equivalence-edit: $(ECO3_BUILD)/equivalence_edit/passed
mdc_eco3-equivalence: $(ECO3_BUILD)/equivalence_final/passed

# GDS of the level
$(ECO3_BUILD)/stamps/gds: flow/gds.py $(ECO3_FINAL) FORCE
	$(stamp)
$(ECO3_GDS): $(ECO3_BUILD)/stamps/gds
	$(call logged,gds,python3 flow/gds.py --def $(ECO3_FINAL) --views $(ECO3_START)/tech/libraries.tcl \
		$(addprefix --abstract ,$(MACROS)) --top $(TOP_NAME) --out $@)
mdc_eco3-gds: $(ECO3_GDS)
.PHONY: mdc_eco3-synth mdc_eco3-layout mdc_eco3-equivalence-edit mdc_eco3-equivalence mdc_eco3-gds

# The edit without its move of counter 2's clock gate enable, whose proof before routing must fail
# The checker finds paired registers that differ but no port trace within its runs, since a count
# reaches a port only through a register read over the ring, so the proof ends without a verdict,
# which fails as any verdict but equivalence does.
ECO3_CASE := $(ECO3_BUILD)/cases/missing_enable
ECO3_CASE_PIN := u_regs.gen_counter[2].u_counter_gate.u_icg/ENA
.PHONY: mdc_eco3-edit-case
mdc_eco3-edit-case: $(ECO3_MAP) $(ECO3_START)/final.odb
	@rm -rf $(ECO3_CASE) && mkdir -p $(ECO3_CASE)/metal_eco $(ECO3_CASE)/logs
	@python3 -c 'import json, sys; edit = json.load(open("eco3/edit.json")); \
		moves = [move for move in edit["moves"] if move["pin"] != sys.argv[1]]; \
		assert len(moves) == len(edit["moves"]) - 1, "no move of " + sys.argv[1]; \
		edit["moves"] = moves; json.dump(edit, open(sys.argv[2], "w"), indent=1)' '$(ECO3_CASE_PIN)' $(ECO3_CASE)/edit.json
	@echo "=== mdc_eco3-edit-case: the edit without the move of $(ECO3_CASE_PIN)"
	@python3 flow/metal_eco.py --def $(ECO3_START)/final.def --spares $(ECO3_START_LIST) --edit $(ECO3_CASE)/edit.json \
		--stage-list $(ECO3_START)/reports/spares.txt --free-list $(ECO3_CASE)/metal_eco/spares_free.txt \
		--map $(ECO3_CASE)/metal_eco/edit_map.tcl --table $(ECO3_CASE)/spares.tsv > $(ECO3_CASE)/logs/map.log
	@$(ECO3_ENV) BUILD_DIR=$(ECO3_CASE) ECO_MAP=$(ECO3_CASE)/metal_eco/edit_map.tcl $(PLACE_ROUTE) flow/metal_eco.tcl \
		> $(ECO3_CASE)/logs/edit.log 2>&1 || { tail -20 $(ECO3_CASE)/logs/edit.log; exit 1; }
	@$(EQUIVALENCE_JOB) --tech $(ECO3_START)/tech --netlist $(ECO3_CASE)/metal_eco/edit.v --design eco3/design.json \
		--parameter BANKS=8 --folder $(ECO3_CASE)/equivalence --threads $(THREADS) \
		--spares $(ECO3_CASE)/metal_eco/spares_free.txt --files $(call synth_files,$(ECO3_RTL_FILES)) > $(ECO3_CASE)/logs/job.log 2>&1
	@cd $$(realpath $(ECO3_CASE)/equivalence) && $(EQUIVALENCE) job.yaml > $(CURDIR)/$(ECO3_CASE)/logs/equivalence.log 2>&1 || true
	@$(EQUIVALENCE_RESULT) --folder $(ECO3_CASE)/equivalence > $(ECO3_CASE)/result.txt 2>&1 || true
	@cat $(ECO3_CASE)/result.txt
	@grep -q '^equivalence: FAIL' $(ECO3_CASE)/result.txt \
		|| { echo "mdc_eco3-edit-case: the edit without the enable was not refused"; exit 1; }
	@grep -o 'runs made paired registers differ[^;]*' $(ECO3_CASE)/logs/equivalence.log | head -1
	@echo "mdc_eco3-edit-case: failed as expected"

# The final layout's check against the start on a copy in which one held net has moved, which
# must fail
ECO3_COMPARE_CASE := $(ECO3_BUILD)/cases/moved_net
.PHONY: mdc_eco3-compare-case
mdc_eco3-compare-case: $(ECO3_FINAL)
	@mkdir -p $(ECO3_COMPARE_CASE)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		found = re.search(r"^    - (_007216_) .*?\+ ROUTED M(\d) \( (\d+) ", text, re.M | re.S); \
		start = found.start(3); text = text[:start] + str(int(found.group(3)) + 36) + text[found.end(3):]; \
		open(sys.argv[2], "w").write(text)' $(ECO3_FINAL) $(ECO3_COMPARE_CASE)/final.def
	@echo "=== mdc_eco3-compare-case: held net _007216_ moved by 36 nm"
	@if python3 flow/metal_eco_def.py compare --start $(ECO3_START)/final.def --final $(ECO3_COMPARE_CASE)/final.def \
		--map $(ECO3_MAP) --tech-lef $(ECO3_TECH_LEF) > $(ECO3_COMPARE_CASE)/compare.txt 2>&1; then \
		cat $(ECO3_COMPARE_CASE)/compare.txt; echo "mdc_eco3-compare-case: passed a bad input"; exit 1; fi
	@grep FAIL $(ECO3_COMPARE_CASE)/compare.txt
	@grep -q '^metal_eco_def: FAIL, net _007216_ changed outside the edit' $(ECO3_COMPARE_CASE)/compare.txt \
		|| { echo "mdc_eco3-compare-case: failed otherwise than expected"; exit 1; }
	@echo "mdc_eco3-compare-case: failed as expected"

# Clock gating checks of the five enables and slew on the new nets, on the start and on the change
ECO3_ENABLE_GATES := u_regs.gen_counter[0].u_counter_gate.u_icg u_regs.gen_counter[1].u_counter_gate.u_icg \
	u_regs.gen_counter[2].u_counter_gate.u_icg u_regs.gen_counter[3].u_counter_gate.u_icg u_regs.u_peak_gate.u_icg
.PHONY: mdc_eco3-enables
mdc_eco3-enables: $(ECO3_FINAL)
	@for level in $(ECO3_START) $(ECO3_BUILD); do \
		echo "=== mdc_eco3-enables: $$level"; \
		BUILD_DIR=$$level TECH_DIR=$(ECO3_START)/tech LEVEL_SETTINGS=flow/settings_mdc_spares.tcl TOP=$(TOP_NAME) \
			ENABLE_GATES='$(ECO3_ENABLE_GATES)' NEW_NET_PATTERN='eco3_*' $(PLACE_ROUTE) flow/enable_report.tcl 2>&1 \
			| grep -E '^(enables|Error)'; \
	done | tee $(ECO3_REPORTS)/metal_eco.enables.txt

# Picture of the change: the used spares and the new wiring
runs/eco3.png: $(ECO3_FINAL) $(ECO3_START)/final.def $(ECO3_MAP) flow/metal_eco_picture.py
	python3 flow/metal_eco_picture.py --def $(ECO3_FINAL) --start $(ECO3_START)/final.def --map $(ECO3_MAP) \
		--views $(ECO3_START)/tech/libraries.tcl --width 500 --out $@

# Hand-off views of release 1.5 with their read-backs, beside the other releases', with its spare
# list and identifier ties, which a later change starts from
ECO3_VIEWS_MAKE = env $(addprefix -u ,$(filter VIEW_%,$(.VARIABLES))) $(MAKE) --no-print-directory \
	BUILD=$(ECO3_BUILD) TECH=$(ECO3_START)/tech LEVEL_SETTINGS=flow/settings_mdc_spares.tcl \
	$(addprefix -o ,$(ECO3_FINAL) $(ECO3_BUILD)/final.odb $(ECO3_BUILD)/final.v $(ECO3_GDS) \
	$(addprefix $(ECO3_START)/tech/,libraries.tcl cells.tcl layers.tcl rc.tcl tracks.tcl))
.PHONY: mdc_eco3-handoff mdc_eco3-views-check-cases
mdc_eco3-handoff: $(ECO3_GDS) $(ECO3_FINAL)
	@$(ECO3_VIEWS_MAKE) views views-check 2>&1 | { grep -v 'recipe for target' || true; }
	@$(MAKE) --no-print-directory mdc_eco3-spare-list
mdc_eco3-views-check-cases: $(ECO3_GDS) $(ECO3_FINAL)
	@$(ECO3_VIEWS_MAKE) views-check-cases 2>&1 | { grep -v 'recipe for target' || true; }
ifeq ($(LEVEL),mdc)
handoff: mdc_eco3-handoff
endif

# The project's own checks of the changed layout
include flow/eco3_checks.mk
