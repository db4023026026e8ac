# Spare-cell base: release 1.3's function built from RTL with a spare-cell fabric

SPARES := mdc_spares
SPARE_PREFIX := spare_
SPARES_SRC := build/$(SPARES)/src
SPARES_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch)) $(sort $(wildcard spares/*.patch))
SPARES_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.py model/*.py model/*.ini) tests/cases/model_pack.txt
# Release 1.4's final DEF, which later work must rebuild unchanged (release-layout-check)
SPARES_RELEASE_DEF_SHA256 := 2bec8ac1902c744f606bdaa2eb54106888ee77828c6c3ce1798cfd264a6fe88b
SPARES_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("spares/design.json"))["files"]))')

.PHONY: mdc_spares-source mdc_spares-model-test mdc_spares-signoff-bench mdc_spares-random-start mdc_spares-bench-verilator

# Patched copy of the RTL, testbench and model
# Release 1.1's and release 1.3's patches apply first, then the level's own: the identifier and its
# tie cells.
build/$(SPARES)/stamps/source: $(SPARES_COPIED) $(SPARES_PATCHES) FORCE
	$(stamp)
$(SPARES_SRC)/applied: build/$(SPARES)/stamps/source
	@rm -rf $(SPARES_SRC) && mkdir -p $(SPARES_SRC)
	@cp --parents $(SPARES_COPIED) $(SPARES_SRC)
	@for patch in $(SPARES_PATCHES); do \
		echo "$(SPARES): applying $$patch"; \
		patch --quiet --batch -p1 -d $(SPARES_SRC) < $$patch || { echo "$(SPARES): $$patch does not apply"; exit 1; }; \
	done
	@touch $@
$(SPARES_RTL_FILES): $(SPARES_SRC)/applied
mdc_spares-source: $(SPARES_SRC)/applied

# Reference model tests
mdc_spares-model-test: $(SPARES_SRC)/applied
	cd $(SPARES_SRC) && python3 -m pytest -q model

# Sign-off of the design description and the testbench, for CI
mdc_spares-signoff-bench: $(SPARES_SRC)/applied
	signoff run signoff/$(SPARES).toml -j $(THREADS) --only lock,design,bench --out build/signoff/$(SPARES).bench

# Four-state runs of the bench from random start states
mdc_spares-random-start: $(SPARES_SRC)/applied
	python3 tb/random_start.py --design spares/design.json --seeds 2 --out build/tb/random_start_$(SPARES)

# The bench in Verilator with the kit's cell models
mdc_spares-bench-verilator: $(SPARES_SRC)/applied
	python3 tb/verilator_bench.py --design spares/design.json --threads $(THREADS) --out build/tb/verilator_$(SPARES)

# Any other target on the level, such as mdc_spares-place
mdc_spares-%:
	@$(MAKE) --no-print-directory LEVEL=$(SPARES) $*

# Spare-cell fabric of the level, on the final layout once it exists
SPARES_BUILD := build/$(SPARES)
SPARE_CHECKS := build/checks/$(SPARES)
SPARE_DEF = $(firstword $(wildcard $(SPARES_BUILD)/final.def) $(SPARES_BUILD)/detail_place.def)
SPARE_INPUTS = $(SPARE_DEF) $(SPARES_BUILD)/tech/libraries.tcl $(SPARES_BUILD)/reports/spares.txt \
	$(SPARES_BUILD)/reports/scan_chains.txt flow/settings.tcl flow/settings_$(SPARES).tcl
SPARE_FABRIC = python3 scripts/spare_fabric.py --def $(SPARE_DEF) --libraries $(SPARES_BUILD)/tech/libraries.tcl \
	--spares $(SPARES_BUILD)/reports/spares.txt --chains $(SPARES_BUILD)/reports/scan_chains.txt \
	--settings flow/settings.tcl flow/settings_$(SPARES).tcl
.PHONY: spare-fabric spare-fabric-case
spare-fabric:
	$(call require,$(SPARE_INPUTS))
	@mkdir -p $(SPARE_CHECKS)/spare_fabric
	@$(SPARE_FABRIC) --report $(SPARE_CHECKS)/spare_fabric/report.txt \
		--list $(SPARE_CHECKS)/spare_fabric/spare_list.tsv --ties $(SPARE_CHECKS)/spare_fabric/identifier_ties.tsv

# One cluster of the logic band left out, which must fail on the count and on the reach around it
SPARE_CASE_CLUSTER ?= 21
SPARE_CASE_LOG = $(SPARE_CHECKS)/cases/spare_fabric_dropped.log
SPARE_CASE_LINES = ^spare_fabric: (count: |reach of inv: .* by cluster $(SPARE_CASE_CLUSTER)$(comma) ).*FAIL$$
spare-fabric-case:
	$(call require,$(SPARE_INPUTS))
	@mkdir -p $(dir $(SPARE_CASE_LOG))
	@echo "=== spare-fabric-case: cluster $(SPARE_CASE_CLUSTER) left out of $(SPARE_DEF)"
	@if $(SPARE_FABRIC) --drop-cluster $(SPARE_CASE_CLUSTER) > $(SPARE_CASE_LOG) 2>&1; then \
		cat $(SPARE_CASE_LOG); echo "spare-fabric-case: passed a bad input"; exit 1; fi
	@grep -E '$(SPARE_CASE_LINES)' $(SPARE_CASE_LOG) && test $$(grep -cE '$(SPARE_CASE_LINES)' $(SPARE_CASE_LOG)) -eq 2 || \
		{ tail -20 $(SPARE_CASE_LOG); echo "spare-fabric-case: failed otherwise than expected"; exit 1; }
	@echo "spare-fabric-case: failed as expected"

# Hand-off views of release 1.4 with their read-backs, beside the other releases', with the spare
# list and the identifier's tie cells, which a later change in metal only starts from
.PHONY: spares-handoff spare-list
spare-list: spare-fabric
	@mkdir -p $(SPARES_BUILD)/handoff
	@cp $(SPARE_CHECKS)/spare_fabric/spare_list.tsv $(SPARES_BUILD)/handoff/mdc_spares.tsv
	@cp $(SPARE_CHECKS)/spare_fabric/identifier_ties.tsv $(SPARES_BUILD)/handoff/mdc_identifier_ties.tsv
	@echo "spare-list: wrote $(SPARES_BUILD)/handoff/mdc_spares.tsv and mdc_identifier_ties.tsv"
spares-handoff:
	@$(MAKE) --no-print-directory LEVEL=$(SPARES) views views-check
	@$(MAKE) --no-print-directory spare-list
ifeq ($(LEVEL),mdc)
handoff: spares-handoff
endif

# Picture of the level with its spare clusters marked
runs/spares.png: build/$(SPARES)/final.def flow/layout_picture.py
	python3 flow/layout_picture.py --def $< --views build/$(SPARES)/tech/libraries.tcl --mark $(SPARE_PREFIX)c \
		--out $@ | tail -2

# Clusters with no functional cell within the reach bound, and what they cost
.PHONY: idle-clusters
idle-clusters: $(SPARES_BUILD)/handoff/mdc_spares.tsv
	$(call require,$(SPARE_INPUTS))
	@mkdir -p $(SPARE_CHECKS)/idle_clusters
	@python3 scripts/idle_clusters.py --def $(SPARE_DEF) --libraries $(SPARES_BUILD)/tech/libraries.tcl \
		--list $(SPARES_BUILD)/handoff/mdc_spares.tsv --chains $(SPARES_BUILD)/reports/scan_chains.txt \
		--settings flow/settings.tcl flow/settings_$(SPARES).tcl --report $(SPARE_CHECKS)/idle_clusters/report.txt
