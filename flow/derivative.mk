# Ten-bank derivative: release 1.1's source at ten banks, as a level of its own

DERIVATIVE := mdc10
DERIVATIVE_SRC := build/$(DERIVATIVE)/src
DERIVATIVE_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard mdc10/*.patch))
DERIVATIVE_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.py model/*.py model/*.ini) tests/cases/model_pack.txt
# Release 1.2's final DEF, which later work must rebuild unchanged (release-layout-check)
DERIVATIVE_RELEASE_DEF_SHA256 := 398f1cf816d09c81129febcd206f51a03a7a1a383b5525300757a97c6d2f35a8
DERIVATIVE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("mdc10/design.json"))["files"]))')

.PHONY: mdc10-source mdc10-model-test mdc10-signoff-bench mdc10-random-start mdc10-bench-verilator

# Patched copy of the RTL, testbench and model
# Release 1.1's patches apply first, then the derivative's own: the top's name and ten banks.
build/$(DERIVATIVE)/stamps/source: $(DERIVATIVE_COPIED) $(DERIVATIVE_PATCHES) FORCE
	$(stamp)
$(DERIVATIVE_SRC)/applied: build/$(DERIVATIVE)/stamps/source
	@rm -rf $(DERIVATIVE_SRC) && mkdir -p $(DERIVATIVE_SRC)
	@cp --parents $(DERIVATIVE_COPIED) $(DERIVATIVE_SRC)
	@for patch in $(DERIVATIVE_PATCHES); do \
		echo "$(DERIVATIVE): applying $$patch"; \
		patch --quiet --batch -p1 -d $(DERIVATIVE_SRC) < $$patch || { echo "$(DERIVATIVE): $$patch does not apply"; exit 1; }; \
	done
	@touch $@
$(DERIVATIVE_RTL_FILES): $(DERIVATIVE_SRC)/applied
mdc10-source: $(DERIVATIVE_SRC)/applied

# Reference model tests at ten banks
mdc10-model-test: $(DERIVATIVE_SRC)/applied
	cd $(DERIVATIVE_SRC) && MDC_BANKS=10 python3 -m pytest -q model

# Sign-off of the design description and the testbench at ten banks, for CI
mdc10-signoff-bench: $(DERIVATIVE_SRC)/applied
	signoff run signoff/$(DERIVATIVE).toml -j $(THREADS) --only lock,design,bench --out build/signoff/$(DERIVATIVE).bench

# Four-state runs of the derivative's bench from random start states
mdc10-random-start: $(DERIVATIVE_SRC)/applied
	python3 tb/random_start.py --design mdc10/design.json --seeds 2 --out build/tb/random_start_$(DERIVATIVE)

# The derivative's bench in Verilator with the kit's cell models
mdc10-bench-verilator: $(DERIVATIVE_SRC)/applied
	python3 tb/verilator_bench.py --design mdc10/design.json --threads $(THREADS) --out build/tb/verilator_$(DERIVATIVE)

# Hand-off views of release 1.2 with their read-backs, beside release 1.0's and 1.1's
.PHONY: derivative-handoff
derivative-handoff:
	@$(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) views views-check
ifeq ($(LEVEL),mdc)
handoff: derivative-handoff
endif

# Any other target on the derivative's level, such as mdc10-place
mdc10-%:
	@$(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) $*
