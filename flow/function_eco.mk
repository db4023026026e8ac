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
