# Hand-off views

include tools/views.mk
HANDOFF := $(BUILD)/handoff
VIEWS_SCRATCH ?= $(BUILD)/views_scratch
VIEWS_SDC := constraints/mdc_views.sdc
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP_NAME),.gds .lef .v .def .odb) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP_NAME)_$(corner).lib $(HANDOFF)/$(TOP_NAME)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP_NAME)_$(mode).sdc)
VIEWS_INPUTS := flow/views.tcl flow/checks.tcl $(TECH)/libraries.tcl
VIEWS_SPEF := $(VIEWS_SCRATCH)/extracted.spef
views_run = mkdir -p $(HANDOFF) $(VIEWS_SCRATCH) && VIEWS_DIR=$(1) VIEWS_STEP=$(2) VIEWS_SPEF=$(VIEWS_SPEF) \
	$(3) flow/views.tcl > $(VIEWS_SCRATCH)/$(4).log 2>&1 \
	|| { tail -20 $(VIEWS_SCRATCH)/$(4).log; echo "views: $(4) failed, log in $(VIEWS_SCRATCH)/$(4).log"; exit 1; }; \
	grep '^views: ' $(VIEWS_SCRATCH)/$(4).log

.PHONY: handoff views views-check views-check-cases
$(BUILD)/final.odb: $(BUILD)/final.def
$(HANDOFF)/% $(VIEWS_SCRATCH)/%: THREADS := 3

$(HANDOFF)/$(TOP_NAME).gds: $(GDS)
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF)/$(TOP_NAME).v: $(BUILD)/final.v
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF)/$(TOP_NAME).def: $(BUILD)/final.def
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF)/$(TOP_NAME).odb: $(BUILD)/final.odb
	@mkdir -p $(@D) && cp $< $@

# One extraction serves every corner, since the kit has one set of RC rules.
$(VIEWS_SPEF): $(BUILD)/final.def $(TECH)/rc.tcl $(VIEWS_INPUTS)
	@echo "== views: extraction"
	@$(call views_run,$(VIEWS_SCRATCH),extract,$(VIEWS_EXTRACTOR),extract)
$(HANDOFF)/$(TOP_NAME)_%.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF)/$(TOP_NAME).lef: $(BUILD)/final.odb $(VIEWS_INPUTS)
	@echo "== views: abstract"
	@$(call views_run,$(HANDOFF),abstract,$(PLACE_ROUTE),abstract)

$(HANDOFF)/$(TOP_NAME)_%.lib: $(BUILD)/final.odb $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_INPUTS)
	@echo "== views: $* timing model"
	@$(call views_run,$(HANDOFF),model,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) $(PLACE_ROUTE),model_$*)

HANDOFF_SDC_func := $(FUNC_SDC)
HANDOFF_SDC_shift := $(SHIFT_SDC)
$(HANDOFF)/$(TOP_NAME)_%.sdc: $(BUILD)/final.odb $(VIEWS_SPEF) $$(HANDOFF_SDC_$$*) $(VIEWS_INPUTS)
	@echo "== views: $* constraints"
	@$(call views_run,$(HANDOFF),constraints,VIEWS_MODE=$* VIEWS_SDC=$(HANDOFF_SDC_$*) $(PLACE_ROUTE),constraints_$*)

views: $(HANDOFF_VIEWS)
# Release 1.0's level adds the views of releases 1.1, 1.2 and 1.3 (flow/function_eco.mk, flow/derivative.mk).
handoff: views views-check

# Read-back of the views
# Each check reads the files named below, so a case can swap in one bad view.
VIEW_GDS = $(HANDOFF)/$(TOP_NAME).gds
VIEW_LEF = $(HANDOFF)/$(TOP_NAME).lef
VIEW_NETLIST = $(HANDOFF)/$(TOP_NAME).v
VIEW_DEF = $(HANDOFF)/$(TOP_NAME).def
VIEW_DB = $(HANDOFF)/$(TOP_NAME).odb
VIEW_MODEL_SS = $(HANDOFF)/$(TOP_NAME)_SS.lib
VIEW_MODEL_TT = $(HANDOFF)/$(TOP_NAME)_TT.lib
VIEW_MODEL_FF = $(HANDOFF)/$(TOP_NAME)_FF.lib
VIEW_SPEF_SS = $(HANDOFF)/$(TOP_NAME)_SS.spef
VIEW_SPEF_TT = $(HANDOFF)/$(TOP_NAME)_TT.spef
VIEW_SPEF_FF = $(HANDOFF)/$(TOP_NAME)_FF.spef
VIEW_SDC_func = $(HANDOFF)/$(TOP_NAME)_func.sdc
VIEW_SDC_shift = $(HANDOFF)/$(TOP_NAME)_shift.sdc
export VIEW_GDS VIEW_LEF VIEW_NETLIST VIEW_DEF VIEW_DB VIEW_MODEL_SS VIEW_MODEL_TT VIEW_MODEL_FF \
	VIEW_SPEF_SS VIEW_SPEF_TT VIEW_SPEF_FF VIEW_SDC_func VIEW_SDC_shift
VIEWS_CHECK_DIR ?= $(VIEWS_SCRATCH)/check
PYTHON_EXE ?= python3
comma := ,
views_make := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Run one read-back, passing only on exit 0 with its pass line
# $(call views_check,NAME,COMMAND)
define views_check
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "== views-check: $(1), logged in $(VIEWS_CHECK_DIR)/$(1).log"
	@status=0; $(2) > $(VIEWS_CHECK_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(views|FLOW STOP):? ' $(VIEWS_CHECK_DIR)/$(1).log || tail -20 $(VIEWS_CHECK_DIR)/$(1).log; \
	test $$status -eq 0 && grep -q '^views: check_[a-z]* passed$$' $(VIEWS_CHECK_DIR)/$(1).log \
		|| { echo "views-check: $(1) FAIL"; exit 1; }
endef
check_step = VIEWS_DIR=$(VIEWS_CHECK_DIR) VIEWS_STEP=$(1)

VIEWS_CHECKS := gds abstract models $(addprefix parasitics-,$(HANDOFF_CORNERS)) \
	$(addprefix constraints-,$(HANDOFF_MODES)) database
.PHONY: $(addprefix views-check-,$(VIEWS_CHECKS))
$(addprefix views-check-,$(VIEWS_CHECKS)): THREADS := 3

views-check-gds:
	$(call views_check,gds,$(PYTHON_EXE) scripts/check_gds.py --gds $(VIEW_GDS) --def $(VIEW_DEF) \
		--top $(TOP_NAME) $(addprefix --abstract ,$(MACROS)))

views-check-abstract:
	$(call views_check,abstract,$(call check_step,check_abstract) $(VIEWS_READER) flow/views.tcl)

views-check-models:
	$(call views_check,models,$(call check_step,check_models) $(VIEWS_READER) flow/views.tcl)

$(addprefix views-check-parasitics-,$(HANDOFF_CORNERS)): views-check-parasitics-%:
	$(call views_check,parasitics_$*,$(call check_step,check_parasitics) VIEWS_CORNER=$* $(VIEWS_READER) flow/views.tcl)

$(addprefix views-check-constraints-,$(HANDOFF_MODES)): views-check-constraints-%:
	$(call views_check,constraints_$*,$(call check_step,check_constraints) VIEWS_MODE=$* $(VIEWS_READER) flow/views.tcl)

# The database is the place-and-route tool's own, which no other tool reads.
views-check-database:
	$(call views_check,database,$(call check_step,check_database) $(PLACE_ROUTE) flow/views.tcl)

# Every read-back, going on past failures
views-check: THREADS := 3
views-check: $(HANDOFF_VIEWS)
	@passed=0; failed=0; \
	for check in $(VIEWS_CHECKS); do \
		if $(views_make) views-check-$$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "views-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each read-back on a bad view, which must fail with the expected line
# $(call views_case,NAME,EXPECTED,MAKE_ARGUMENTS)
define views_case
	@mkdir -p $(VIEWS_SCRATCH)/cases
	@echo "=== views-check-cases: $(1)"
	@if $(views_make) $(3) VIEWS_CHECK_DIR=$(VIEWS_SCRATCH)/cases/$(1) > $(VIEWS_SCRATCH)/cases/$(1).log 2>&1; then \
		cat $(VIEWS_SCRATCH)/cases/$(1).log; echo "$(1): passed a bad view"; exit 1; fi
	@grep -E '$(2)' $(VIEWS_SCRATCH)/cases/$(1).log || { tail -20 $(VIEWS_SCRATCH)/cases/$(1).log; \
		echo "$(1): failed otherwise than expected"; exit 1; }
	@echo "$(1): failed as expected"
endef

# The cases' files name release 1.0's top, and each level reads copies that name its own.
# The GDS case names a file that does not exist.
VIEWS_CASE_FILES := $(addprefix $(VIEWS_SCRATCH)/cases/inputs/,views_fast_model_slow.lib views_spef_partial.spef \
	views_sdc_unmatched.sdc views_netlist_short.v)
$(VIEWS_SCRATCH)/cases/inputs/%: tests/cases/%
	@mkdir -p $(@D) && sed 's/\<mdc\>/$(TOP_NAME)/g' $< > $@
views-check-cases: THREADS := 3
views-check-cases: $(HANDOFF_VIEWS) $(VIEWS_CASE_FILES)
	$(call views_case,views_missing_gds,FAIL$(comma) missing tests/cases/views_missing.gds,views-check-gds \
		VIEW_GDS=tests/cases/views_missing.gds)
	$(call views_case,views_fast_model_slow,FAIL$(comma) FF clock-to-output of egr_valid.* is not below TT,views-check-models \
		VIEW_MODEL_FF=$(VIEWS_SCRATCH)/cases/inputs/views_fast_model_slow.lib)
	$(call views_case,views_spef_partial,TT SPEF leaves [0-9]+ nets unannotated,views-check-parasitics-TT \
		VIEW_SPEF_TT=$(VIEWS_SCRATCH)/cases/inputs/views_spef_partial.spef)
	$(call views_case,views_sdc_unmatched,constraints match nothing,views-check-constraints-shift \
		VIEW_SDC_shift=$(VIEWS_SCRATCH)/cases/inputs/views_sdc_unmatched.sdc)
	$(call views_case,views_netlist_short,database holds [0-9]+ instances$(comma) the netlist 3,views-check-database \
		VIEW_NETLIST=$(VIEWS_SCRATCH)/cases/inputs/views_netlist_short.v)

# GDS and SPEF written twice from the level's routed layout, which must match byte for byte
# The check reads the layout as it stands and never rebuilds it. An ECO level's layout is named by
# BUILD and TECH, as in its hand-off.
VIEWS_REPRODUCIBLE_DIR ?= $(VIEWS_SCRATCH)/reproducible
VIEWS_REPRODUCIBLE := $(TOP_NAME).gds extracted.spef
VIEWS_GDS_OPTIONS ?=
.PHONY: views-reproducible views-reproducible-case
views-reproducible: THREADS := 3
views-reproducible:
	@for file in $(BUILD)/final.def $(TECH)/libraries.tcl $(TECH)/rc.tcl; do \
		test -f $$file || { echo "views-reproducible: FAIL, missing $$file"; exit 1; }; \
	done
	@rm -rf $(VIEWS_REPRODUCIBLE_DIR)
	@for run in 1 2; do \
		folder=$(VIEWS_REPRODUCIBLE_DIR)/$$run; \
		mkdir -p $$folder; \
		echo "== views-reproducible: GDS, write $$run of 2"; \
		python3 flow/gds.py --def $(BUILD)/final.def --views $(TECH)/libraries.tcl $(addprefix --abstract ,$(MACROS)) \
			--top $(TOP_NAME) --out $$folder/$(TOP_NAME).gds $(VIEWS_GDS_OPTIONS) > $$folder/gds.log 2>&1 \
			|| { tail -20 $$folder/gds.log; echo "views-reproducible: FAIL, GDS write $$run, log in $$folder/gds.log"; exit 1; }; \
		echo "== views-reproducible: SPEF, write $$run of 2"; \
		VIEWS_DIR=$$folder VIEWS_STEP=extract $(VIEWS_EXTRACTOR) flow/views.tcl > $$folder/extract.log 2>&1 \
			|| { tail -20 $$folder/extract.log; echo "views-reproducible: FAIL, SPEF write $$run, log in $$folder/extract.log"; exit 1; }; \
	done
	@failed=0; \
	for view in $(VIEWS_REPRODUCIBLE); do \
		first=$(VIEWS_REPRODUCIBLE_DIR)/1/$$view; \
		second=$(VIEWS_REPRODUCIBLE_DIR)/2/$$view; \
		digest=$$(sha256sum < $$first | cut -c1-12); \
		if cmp -s $$first $$second; then echo "views-reproducible: $$view the same in both writes (sha256 $$digest)"; \
		else echo "views-reproducible: FAIL, $$view differs between writes (sha256 $$digest and" \
			"$$(sha256sum < $$second | cut -c1-12)), first at byte $$(cmp $$first $$second | sed 's/.* byte \([0-9]*\).*/\1/')"; \
			failed=1; fi; \
	done; \
	test $$failed -eq 0

# The same with the GDS written with its time stamps, which must fail on the GDS alone
views-reproducible-case:
	@echo "=== views-reproducible-case: GDS written with its time stamps"
	@mkdir -p $(VIEWS_REPRODUCIBLE_DIR)
	@if $(views_make) views-reproducible VIEWS_GDS_OPTIONS=--timestamps VIEWS_REPRODUCIBLE_DIR=$(VIEWS_REPRODUCIBLE_DIR)/case \
		> $(VIEWS_REPRODUCIBLE_DIR)/case.log 2>&1; then \
		cat $(VIEWS_REPRODUCIBLE_DIR)/case.log; echo "views-reproducible-case: passed a bad input"; exit 1; fi
	@grep '^views-reproducible: ' $(VIEWS_REPRODUCIBLE_DIR)/case.log
	@grep -q '^views-reproducible: FAIL, $(TOP_NAME).gds differs' $(VIEWS_REPRODUCIBLE_DIR)/case.log \
		&& test $$(grep -c '^views-reproducible: FAIL' $(VIEWS_REPRODUCIBLE_DIR)/case.log) -eq 1 \
		|| { tail -20 $(VIEWS_REPRODUCIBLE_DIR)/case.log; echo "views-reproducible-case: failed otherwise than expected"; exit 1; }
	@echo "views-reproducible-case: failed as expected"
