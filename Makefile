# Metadata vector compressor build

include flow/config.mk
include tools/tools.mk
-include scripts/checks.mk
-include scripts/correlation.mk
include tools/bench.mk
include tb/bench.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

BUILD := build/$(DESIGN)
TECH := $(BUILD)/tech
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
NETLIST := $(BUILD)/synth/$(TOP_NAME).v
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# Synthesis reads the reset synchronizer as kit cells, in place of the RTL's own description, which
# simulation and equivalence read: $(call synth_files,FILES)
SYNTH_SYNCHRONIZER := rtl/cells/mdc_reset_sync.v
synth_files = $(foreach file,$(1),$(if $(filter mdc_reset_sync.sv,$(notdir $(file))),$(SYNTH_SYNCHRONIZER),$(file)))

export BUILD_DIR := $(BUILD)
export TECH_DIR := $(TECH)
export TOP := $(TOP_NAME)
export NETLIST FLOW_SDC THREADS LEVEL_SETTINGS

.PHONY: all tech synth place cts global_route detail_route eco final gds pictures picture equivalence early \
	signoff signoff-bench check-floorplan check-floorplan-case check-floorplan-corridor-case ci clean FORCE
all: gds

# Stamps change only when the hash of their inputs and settings changes, so a
# stage reruns only after a change in what it reads.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(STAMP_SETTINGS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi
endef

# Run a step with its log, showing progress lines and the log's tail on failure
define logged
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(1)"
	@$(2) > $(CURDIR)/$(LOGS)/$(1).log 2>&1 || { tail -40 $(CURDIR)/$(LOGS)/$(1).log; echo "== $(1) failed, log in $(LOGS)/$(1).log"; exit 1; }
	@grep -E '^(check|tech|floorplan|scan|place|synth|cts|clock|timing|final|gds|FLOW)' $(CURDIR)/$(LOGS)/$(1).log || true
endef

# Technology setup
TECH_FILES := $(addprefix $(TECH)/,libraries.tcl cells.tcl layers.tcl rc.tcl tracks.tcl)
$(STAMPS)/tech: STAMP_SETTINGS = $(PLATFORM_DIR) $(MACROS)
$(STAMPS)/tech: flow/tech.py $(PLATFORM_DIR)/config.mk FORCE
	$(stamp)
$(TECH_FILES) &: $(STAMPS)/tech
	$(call logged,tech,python3 flow/tech.py --platform $(PLATFORM_DIR) $(addprefix --macro ,$(MACROS)) --out $(TECH))
tech: $(TECH_FILES)

# Synthesis
$(STAMPS)/synth: STAMP_SETTINGS = BANKS=$(BANKS) $(SYNTH_EFFORT) $(call synth_files,$(RTL_FILES))
$(STAMPS)/synth: $(call synth_files,$(RTL_FILES)) tools/synth.tcl $(FUNC_SDC) $(FLOW_SDC) $(TECH_FILES) FORCE
	$(stamp)
$(NETLIST): $(STAMPS)/synth
	$(call logged,synth,SYNTH_DIR=$(BUILD)/synth SYNTH_PARAMETERS="BANKS=$(BANKS)" RTL_FILES="$(call synth_files,$(RTL_FILES))" \
		SYNTH_SDC=$(FLOW_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTHESIS))
	@grep -E 'FLOW-040' $(LOGS)/synth.log || true
synth: $(NETLIST)

# Layout stages, each reading the checkpoint of the one before
# A stage from the clock tree on reads the database, and its stamp follows the DEF written
# beside it.
FLOW_COMMON := flow/load.tcl flow/checks.tcl flow/reports.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(PLACE_ROUTE_OPTIONS) \
	$(FLOW_SDC) $(FUNC_SDC) $(TECH_FILES)
PLACE_STAGES := floorplan taps grid scan global_place $(if $(SPARE_STAGE),spares) stitch detail_place
ROUTE_STAGES := cts global_route detail_route eco final
STAGES := $(PLACE_STAGES) $(ROUTE_STAGES)
floorplan_from := $(NETLIST)
taps_from := $(BUILD)/floorplan.def
grid_from := $(BUILD)/taps.def
scan_from := $(BUILD)/grid.def
global_place_from := $(BUILD)/scan.def
stitch_from := $(if $(SPARE_STAGE),$(BUILD)/spares.def,$(BUILD)/global_place.def)
spares_from := $(BUILD)/global_place.def
detail_place_from := $(BUILD)/stitch.def
cts_from := $(BUILD)/detail_place.def
global_route_from := $(BUILD)/cts.def
detail_route_from := $(BUILD)/global_route.def
eco_from := $(BUILD)/detail_route.def
final_from := $(BUILD)/eco.def

$(addprefix $(STAMPS)/,$(STAGES)): $(STAMPS)/%: flow/%.tcl $(FLOW_COMMON) $$($$*_from) FORCE
	$(stamp)
$(addprefix $(BUILD)/,$(addsuffix .def,$(STAGES))): $(BUILD)/%.def: $(STAMPS)/%
	$(call logged,$*,$(PLACE_ROUTE) flow/$*.tcl)
$(BUILD)/stitch.v: $(BUILD)/stitch.def
$(BUILD)/detail_place.v: $(BUILD)/detail_place.def
$(BUILD)/final.v: $(BUILD)/final.def
$(STAGES): %: $(BUILD)/%.def
place: detail_place

# GDS merge
GDS := $(BUILD)/$(TOP_NAME).gds
$(STAMPS)/gds: flow/gds.py $(BUILD)/final.def $(TECH_FILES) FORCE
	$(stamp)
$(GDS): $(STAMPS)/gds
	$(call logged,gds,python3 flow/gds.py --def $(BUILD)/final.def --views $(TECH)/libraries.tcl \
		$(addprefix --abstract ,$(MACROS)) --top $(TOP_NAME) --out $@)
gds: $(GDS)

# Layout pictures
# Release 1.0's go straight into runs/, the derivative's take its name in front.
PICTURES := $(addprefix runs/$(PICTURE_PREFIX),placed.png routed.png layout.png congestion.png)
runs/$(PICTURE_PREFIX)placed.png: $(BUILD)/detail_place.def flow/picture.tcl
	$(call logged,picture,PICTURE_DEF=$< PICTURE_IMAGE=$@ $(PICTURE) flow/picture.tcl)
runs/$(PICTURE_PREFIX)routed.png: $(BUILD)/final.def flow/picture.tcl
	$(call logged,routed_picture,PICTURE_DEF=$< PICTURE_IMAGE=$@ $(PICTURE) flow/picture.tcl)
runs/$(PICTURE_PREFIX)layout.png: $(BUILD)/final.def flow/layout_picture.py
	$(call logged,layout_picture,python3 flow/layout_picture.py --def $< \
		--views $(TECH)/libraries.tcl --out $@)
runs/$(PICTURE_PREFIX)congestion.png: $(BUILD)/global_route.def flow/congestion.py
	$(call logged,congestion,python3 flow/congestion.py --def $< --views $(TECH)/libraries.tcl \
		--congestion $(REPORTS)/global_route.congestion.rpt --out $@)
picture: runs/$(PICTURE_PREFIX)placed.png
pictures: $(PICTURES)

# Equivalence of the placed and the final netlist with the RTL
# On the spare-cell base the spare flip-flops are the only registers that may go unread.
SPARE_LIST := $(if $(SPARE_STAGE),$(REPORTS)/spares.txt)
ifneq ($(SPARE_LIST),)
$(SPARE_LIST): $(BUILD)/spares.def
endif

# $(call equivalence_rule,NETLIST,FOLDER)
define equivalence_rule
$(2)/passed: $(1) $(NETLIST) tools/equiv_job.py tools/equiv_result.py $(SPARE_LIST)
	@rm -rf $(2) && mkdir -p $(2)
	$$(call logged,$(notdir $(2))_job,$(EQUIVALENCE_JOB) --tech $(TECH) --netlist $(1) \
		--design $(DESIGN_JSON) --parameter BANKS=$(BANKS) --stages $(BUILD)/synth/stages --folder $(2) \
		--threads $(THREADS) $(addprefix --spares ,$(SPARE_LIST)) --files $(call synth_files,$(RTL_FILES)))
	$$(call logged,$(notdir $(2)),cd $$$$(realpath $(2)) && $(EQUIVALENCE) job.yaml)
	@tail -3 $(LOGS)/$(notdir $(2)).log
	@$(EQUIVALENCE_RESULT) --folder $(2) | tee $(2)/result.txt
	@touch $$@
endef
EQUIVALENCE_DIR := $(BUILD)/equivalence
$(eval $(call equivalence_rule,$(BUILD)/detail_place.v,$(EQUIVALENCE_DIR)))
$(eval $(call equivalence_rule,$(BUILD)/final.v,$(BUILD)/equivalence_final))
equivalence: $(EQUIVALENCE_DIR)/passed
equivalence-final: $(BUILD)/equivalence_final/passed
.PHONY: equivalence-final

# The netlists are proved equal to the RTL with the synchronizer's cells, which synthesis reads,
# and the cells equal to the synchronizer's RTL here. A copy of the cells with the bypass arms
# swapped must fail.
SYNCHRONIZER_PROOF := build/reset_sync_equivalence
# $(call synchronizer_proof,CELLS,FOLDER)
synchronizer_proof = $(EQUIVALENCE_JOB) --tech $(TECH) --netlist $(1) --design $(DESIGN_JSON) --top mdc_reset_sync \
	--clock clk --hold none --folder $(2) --threads 2 --files rtl/mdc_reset_sync.sv > $(2).log 2>&1 \
	&& cd $$(realpath $(2)) && $(EQUIVALENCE) job.yaml >> $(CURDIR)/$(2).log 2>&1
.PHONY: reset-sync-equivalence reset-sync-equivalence-case
reset-sync-equivalence: $(SYNTH_SYNCHRONIZER) rtl/mdc_reset_sync.sv $(TECH_FILES)
	@rm -rf $(SYNCHRONIZER_PROOF) && mkdir -p $(dir $(SYNCHRONIZER_PROOF))
	@$(call synchronizer_proof,$(SYNTH_SYNCHRONIZER),$(SYNCHRONIZER_PROOF)) \
		|| { tail -5 $(SYNCHRONIZER_PROOF).log; echo "reset-sync-equivalence: FAIL"; exit 1; }
	@$(EQUIVALENCE_RESULT) --verdict-only --folder $(SYNCHRONIZER_PROOF)
reset-sync-equivalence-case: $(SYNTH_SYNCHRONIZER) rtl/mdc_reset_sync.sv $(TECH_FILES)
	@rm -rf $(SYNCHRONIZER_PROOF)_case && mkdir -p $(dir $(SYNCHRONIZER_PROOF))
	@sed 's/? rst_in_n : stage2_qn;/? stage2_qn : rst_in_n;/' $< > $(SYNCHRONIZER_PROOF)_swapped.v
	@! cmp -s $< $(SYNCHRONIZER_PROOF)_swapped.v || { echo "reset-sync-equivalence-case: FAIL, no bypass found"; exit 1; }
	@if $(call synchronizer_proof,$(SYNCHRONIZER_PROOF)_swapped.v,$(SYNCHRONIZER_PROOF)_case); then \
		echo "reset-sync-equivalence-case: FAIL, the swapped bypass passed"; exit 1; fi
	@{ $(EQUIVALENCE_RESULT) --verdict-only --folder $(SYNCHRONIZER_PROOF)_case || true; } \
		| grep -q '^equivalence: FAIL, the netlist differs' \
		|| { echo "reset-sync-equivalence-case: FAIL, no counterexample"; exit 1; }
	@echo "reset-sync-equivalence-case: PASS, the swapped bypass differs from the RTL"

# A placed netlist in which one functional register has lost its loads but its scan input, like a
# spare, and a spare list short of one flip-flop; both must fail
EQUIVALENCE_CASE := $(BUILD)/equivalence_spares_case
EQUIVALENCE_CASE_REGISTER := tests/cases/equivalence_unloaded_register.txt
.PHONY: equivalence-spares-case
equivalence-spares-case: $(EQUIVALENCE_DIR)/passed $(EQUIVALENCE_CASE_REGISTER) scripts/unload_register.py
	@rm -rf $(EQUIVALENCE_CASE) && mkdir -p $(EQUIVALENCE_CASE)
	@python3 scripts/unload_register.py --netlist $(BUILD)/detail_place.v --case $(EQUIVALENCE_CASE_REGISTER) \
		--out $(EQUIVALENCE_CASE)/netlist.v
	$(call logged,equivalence_spares_case_job,$(EQUIVALENCE_JOB) --tech $(TECH) --netlist $(EQUIVALENCE_CASE)/netlist.v \
		--design $(DESIGN_JSON) --parameter BANKS=$(BANKS) --stages $(BUILD)/synth/stages \
		--folder $(EQUIVALENCE_CASE)/job --threads $(THREADS) $(addprefix --spares ,$(SPARE_LIST)) --files $(call synth_files,$(RTL_FILES)))
	@cd $$(realpath $(EQUIVALENCE_CASE)/job) && $(EQUIVALENCE) job.yaml > $(CURDIR)/$(LOGS)/equivalence_spares_case.log 2>&1 || true
	@$(EQUIVALENCE_RESULT) --folder $(EQUIVALENCE_CASE)/job | tee $(EQUIVALENCE_CASE)/result.txt || true
	@grep -q '^equivalence: FAIL, the netlist differs from the RTL' $(EQUIVALENCE_CASE)/result.txt \
		|| { echo "equivalence-spares-case: the unloaded register was not caught"; exit 1; }
	@sed '2d' $(EQUIVALENCE_DIR)/spare_flops.tsv > $(EQUIVALENCE_CASE)/short_list.tsv
	@$(EQUIVALENCE_RESULT) --folder $(EQUIVALENCE_DIR) --spare-flops $(EQUIVALENCE_CASE)/short_list.tsv \
		| tee $(EQUIVALENCE_CASE)/short_list.txt || true
	@grep -q '^equivalence: FAIL, 1 unread register outside the spare list' $(EQUIVALENCE_CASE)/short_list.txt \
		|| { echo "equivalence-spares-case: the short spare list was not caught"; exit 1; }
	@echo "equivalence-spares-case: failed as expected"

# Early sign-off on the placed layout
early: $(BUILD)/detail_place.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $< --out build/signoff/$(DESIGN).early

# Release 1.1's ECO on release 1.0's layout and release 1.3's on release 1.1's
ifeq ($(LEVEL),mdc)
include flow/function_eco.mk
endif

# Ten-bank derivative's source
include flow/derivative.mk

# Spare-cell base's source
include flow/spares.mk
include flow/eco3.mk

# Whole sign-off from a clean checkout: release 1.0, its ECOs releases 1.1 and 1.3, the ten-bank
# derivative, the spare-cell base and its change in metal only, release 1.5
# The command, the project's own checks, the RC correlation and the stage margins all run to
# the end, and any miss fails the target. Only SIGNOFF PASS passes the command's part. A miss
# that is still open is listed in signoff/pending under the key that its script prints.
# The command runs on two levels side by side, the two built from RTL first, because three at once
# took all 47 GB of memory. SIGNOFF_FLAGS=--record renews runs/signoff.csv; the levels then run one
# after the other, since each writes that file.
# The recipe calls make through part_make, a name that holds no reference to MAKE, so that
# make -n prints the recipe instead of running it (make runs any recipe line that names MAKE,
# even under -n, and this one runs the command for over an hour).
part_make := $(MAKE) --no-print-directory
SIGNOFF_JOBS ?= 4
SIGNOFF_PARALLEL ?= 2
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := $(DERIVATIVE) $(SPARES) $(DESIGN) $(ECO_DESIGN) $(ECO2_DESIGN) $(ECO3)
SIGNOFF_PARTS := release-layout-check own-checks equivalence-final reset-sync-equivalence reset-sync-equivalence-case \
	rc-correlation stage-margins eco-equivalence eco-check-floorplan \
	eco-own-checks eco-rc-correlation mdc10-check-floorplan mdc10-equivalence mdc10-equivalence-final mdc10-own-checks \
	mdc10-rc-correlation mdc10-stage-margins eco2-rewire-case eco2-collision-case eco2-equivalence eco2-check-floorplan eco2-own-checks \
	eco2-rc-correlation rows-bound mdc_spares-check-floorplan mdc_spares-equivalence mdc_spares-equivalence-final \
	mdc_spares-own-checks mdc_spares-rc-correlation mdc_spares-stage-margins mdc_spares-equivalence-spares-case \
	spare-fabric spare-fabric-case rows-bound-spares free-enable-proof mdc_eco3-equivalence mdc_eco3-edit-case \
	mdc_eco3-compare-case mdc_eco3-own-checks mdc_eco3-rc-correlation mdc_eco3-spare-fabric mdc_eco3-spare-fabric-case \
	mdc_eco3-spare-list mdc_eco3-spare-list-case id-match-proof bench-verilator bench-verilator-case \
	mdc10-bench-verilator eco-bench-verilator eco2-bench-verilator mdc_spares-bench-verilator mdc_eco3-bench-verilator
.PHONY: derivative-layout spares-layout eco3-layout
derivative-layout:
	@$(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) gds
spares-layout:
	@$(MAKE) --no-print-directory LEVEL=$(SPARES) gds
eco3-layout: spares-layout
	@$(MAKE) --no-print-directory mdc_eco3-synth mdc_eco3-gds
signoff: $(GDS) $(NETLIST) $(ECO_GDS) $(ECO_NETLIST) $(ECO2_GDS) $(ECO2_NETLIST) derivative-layout spares-layout eco3-layout
	@failed=""; \
	mkdir -p build/signoff; \
	echo "=== signoff: command on $(SIGNOFF_LEVELS)"; \
	parallel=$(SIGNOFF_PARALLEL); [[ "$(SIGNOFF_FLAGS)" == *--record* ]] && parallel=1; \
	printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $$parallel -I LEVEL sh -c \
		'signoff run signoff/LEVEL.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff/LEVEL.log 2>&1' || true; \
	for level in $(SIGNOFF_LEVELS); do \
		cat build/signoff/$$level.log; \
		grep -q '^SIGNOFF PASS' build/signoff/$$level.log || failed="$$failed command:$$level"; \
	done; \
	for part in $(SIGNOFF_PARTS); do \
		echo "=== signoff: $$part"; \
		$(part_make) $$part || failed="$$failed $$part"; \
	done; \
	echo "=== signoff: summary"; \
	for level in $(SIGNOFF_LEVELS); do \
		grep -h '^SIGNOFF ' build/signoff/$$level.log | tail -1 || echo "no verdict from the command on $$level"; \
	done; \
	grep -v '^#' signoff/pending 2>/dev/null | grep -E '^[A-Za-z0-9_]+ ' | sed 's/^/open in signoff\/pending: /' | cut -c1-160 || true; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off, failed:$$failed"; exit 1; fi; \
	echo "signoff: signed off, the command on $(words $(SIGNOFF_LEVELS)) levels and $(words $(SIGNOFF_PARTS)) scripts passed"

# Sign-off of the design description and the testbench
signoff-bench:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).bench

# Floorplan and scan targets
check-floorplan: $(BUILD)/detail_place.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $< \
		--chains $(REPORTS)/scan_chains.txt --settings flow/settings.tcl $(LEVEL_SETTINGS) \
		--layers $(TECH)/layers.tcl --libraries $(TECH)/libraries.tcl

# The same check on settings that miss the targets, which must fail
check-floorplan-case: $(BUILD)/detail_place.def
	! python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $< \
		--chains $(REPORTS)/scan_chains.txt --settings tests/cases/floorplan_settings_off_target.tcl \
		--layers $(TECH)/layers.tcl --libraries $(TECH)/libraries.tcl

# A sensor corridor narrower than the one built, which must fail on its blockages
check-floorplan-corridor-case: $(BUILD)/detail_place.def
	@python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $< \
		--chains $(REPORTS)/scan_chains.txt --settings flow/settings.tcl $(LEVEL_SETTINGS) tests/cases/floorplan_corridor_narrow.tcl \
		--layers $(TECH)/layers.tcl --libraries $(TECH)/libraries.tcl > $(REPORTS)/corridor_case.txt || true
	@grep '^FAIL' $(REPORTS)/corridor_case.txt
	@grep -q '^FAIL  routing blockage on M3 over the sensor corridor' $(REPORTS)/corridor_case.txt \
		|| { echo "check-floorplan-corridor-case: the narrow corridor was not caught"; exit 1; }
	@echo "check-floorplan-corridor-case: failed as expected"

# Bound on the rows that one bank holds, proved on the allocator's RTL
# At 10 banks one level, the distinct counts of the ranked banks, has not been decided.
ROWS_BOUND_LEVELS_8 := $(addsuffix _banks8,level1 level2 level3 level4 level5 level6)
ROWS_BOUND_LEVELS_10 := $(addsuffix _banks10,level1 $(addprefix level2_part,1 2 3 4 5 6 7) level3 level4 level5 level6)
.PHONY: rows-bound rows-bound-mdc10 rows-bound-spares free-enable-proof
rows-bound:
	python3 formal/rows_bound.py --tasks $(ROWS_BOUND_LEVELS_8) --out build/formal/banks8 --jobs 4
# The same proof on the spare-cell base's copy, whose mdc_alloc.sv differs from rtl/ in the sum
# that only its assertion reads
rows-bound-spares: $(SPARES_SRC)/applied
	python3 formal/rows_bound.py --rtl $(SPARES_SRC)/rtl --tasks $(ROWS_BOUND_LEVELS_8) --out build/formal/spares_banks8 --jobs 4

# The free enable with d2_valid stuck at 1 proved to act as the design on every bank's free, and a
# mutant that does change it, which must give a counterexample
free-enable-proof: $(SPARES_SRC)/applied
	python3 formal/free_enable.py --rtl $(SPARES_SRC)/rtl --out build/formal/free_enable

# The ID match of version bits 7:4 stuck at 0 proved to leave the block unchanged on releases 1.4
# and 1.5, and mutants that do change the ID, which must give counterexamples
.PHONY: id-match-proof
id-match-proof: $(SPARES_SRC)/applied $(ECO3_SRC)/applied
	python3 formal/id_match.py --design spares/design.json --out build/formal/id_match_spares
	python3 formal/id_match.py --design eco3/design.json --tasks survivor changed --out build/formal/id_match_eco3

rows-bound-mdc10:
	python3 formal/rows_bound.py --tasks $(ROWS_BOUND_LEVELS_10) --out build/formal/banks10 --jobs 4

# Continuous integration
# The steps run in groups, one for each level, and two groups at a time, since no group reads
# another's files. The longest group starts first. Each group's log is printed whole, in order,
# once all have ended.
CI_GROUPS := mdc mdc_spares mdc10 mdc_eco mdc_eco2 mdc_eco3
CI_STEPS_mdc := model-test signoff-bench random-start bench-verilator bench-verilator-case reset-sync-equivalence \
	reset-sync-equivalence-case place equivalence early \
	check-floorplan check-floorplan-case check-floorplan-corridor-case
CI_STEPS_mdc_eco := eco-model-test eco-signoff-bench eco-random-start eco-bench-verilator
CI_STEPS_mdc_eco2 := eco2-model-test eco2-signoff-bench eco2-random-start eco2-bench-verilator
CI_STEPS_mdc_eco3 := mdc_eco3-model-test mdc_eco3-signoff-bench mdc_eco3-random-start mdc_eco3-bench-verilator
CI_STEPS_mdc10 := mdc10-model-test mdc10-signoff-bench mdc10-bench-verilator mdc10-place mdc10-equivalence mdc10-early \
	mdc10-check-floorplan
CI_STEPS_mdc_spares := mdc_spares-model-test mdc_spares-signoff-bench mdc_spares-random-start \
	mdc_spares-bench-verilator mdc_spares-place mdc_spares-equivalence mdc_spares-early mdc_spares-check-floorplan
CI_STEPS := $(foreach group,$(CI_GROUPS),$(CI_STEPS_$(group)))
CI_LANES ?= 2
.PHONY: $(addprefix ci-group-,$(CI_GROUPS))
$(addprefix ci-group-,$(CI_GROUPS)): ci-group-%:
	@for step in $(CI_STEPS_$*); do \
		echo "=== ci: $$step"; \
		if $(part_make) $$step; then echo "=== ci: $$step passed"; \
		else echo "=== ci: $$step failed"; fi; \
	done
ci:
	@mkdir -p build/ci && rm -f build/ci/*.log; \
	printf '%s\n' $(CI_GROUPS) | xargs -P $(CI_LANES) -I GROUP sh -c '$(part_make) ci-group-GROUP > build/ci/GROUP.log 2>&1'; \
	for group in $(CI_GROUPS); do cat build/ci/$$group.log; done; \
	passed=$$(cat build/ci/*.log | grep -c '^=== ci: .* passed$$' || true); \
	failed=$$(cat build/ci/*.log | grep '^=== ci: .* failed$$' || true); \
	echo "$$passed of $(words $(CI_STEPS)) steps passed"; \
	test -z "$$failed" && test $$passed -eq $(words $(CI_STEPS))

clean:
	rm -rf $(BUILD)

# Hand-off views
include flow/handoff.mk


# Supply feed points under the bump pads, for the level's sign-off set-up
# The file is committed; run this after a change of outline or grid and commit the result.
.PHONY: feed-points
feed-points: $(BUILD)/grid.def
	@{ echo "# Supply feed points under the bump pads of $(DESIGN)'s outline, written by flow/bumps.py from"; \
		echo "# $(DESIGN)'s grid by make feed-points"; echo "[power]"; python3 flow/bumps.py --def $<; } > signoff/$(DESIGN).power.toml.new
	@mv signoff/$(DESIGN).power.toml.new signoff/$(DESIGN).power.toml
	@echo "feed-points: wrote signoff/$(DESIGN).power.toml"

# IR drop of the routed layout with the whole bump array moved by BUMP_SHIFT (x and y in um)
# The feed points and the sign-off set-up are written to build/; the command's ir check then runs
# on the level's layout with them.
BUMP_SHIFT ?= 0 25
BUMP_SHIFT_NAME := $(subst -,m,$(subst .,p,$(subst $(eval) ,_,$(strip $(BUMP_SHIFT)))))
BUMP_SHIFT_DIR := build/bump_shift/$(DESIGN)_$(BUMP_SHIFT_NAME)
.PHONY: ir-bump-shift
ir-bump-shift: $(BUILD)/grid.def $(BUILD)/final.def $(GDS) $(NETLIST)
	@mkdir -p $(BUMP_SHIFT_DIR)
	@{ echo "[power]"; python3 flow/bumps.py --def $(BUILD)/grid.def --shift $(BUMP_SHIFT); } > $(BUMP_SHIFT_DIR)/power.toml
	@sed 's|signoff/$(DESIGN).power.toml|$(BUMP_SHIFT_DIR)/power.toml|' signoff/$(DESIGN).toml > $(BUMP_SHIFT_DIR)/$(DESIGN).toml
	@grep -q '$(BUMP_SHIFT_DIR)/power.toml' $(BUMP_SHIFT_DIR)/$(DESIGN).toml \
		|| { echo "ir-bump-shift: signoff/$(DESIGN).toml does not include signoff/$(DESIGN).power.toml"; exit 1; }
	signoff run $(BUMP_SHIFT_DIR)/$(DESIGN).toml -j $(THREADS) --only ir --out $(BUMP_SHIFT_DIR)/signoff
