# RC correlation and stage setup margins

include tools/correlation.mk

CORRELATION ?= build/correlation
CORRELATION_THREADS := 4

# The targets read the flow's outputs and never rebuild them, so they name no flow file as a
# prerequisite.
CORRELATION_DB ?= $(BUILD)/final.odb
CORRELATION_DEF ?= $(BUILD)/final.def
CORRELATION_SDC ?= $(FUNC_SDC)
CORRELATION_RC ?= $(TECH)/rc.tcl
OPENRCX_SPEF := $(CORRELATION)/openrcx.spef
CORRELATION_SPEF ?= $(OPENRCX_SPEF)
CORRELATION_DIR ?= $(CORRELATION)/rc
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
CORRELATION_CONGESTION ?= $(REPORTS)/global_route.congestion.rpt

.PHONY: openrcx-extraction rc-correlation rc-diagnosis rc-fit-resistance stage-margins correlation-cases \
	rc-fit-resistance-case

# Extract the final layout with OpenRCX, unless the last extraction was of the same DEF
openrcx-extraction: THREADS = $(CORRELATION_THREADS)
openrcx-extraction:
	@test -f $(CORRELATION_DEF) || { echo "openrcx: FAIL, missing $(CORRELATION_DEF)"; exit 1; }
	@mkdir -p $(CORRELATION)
	@digest=$$(sha256sum < $(CORRELATION_DEF)); \
	if [ -f $(OPENRCX_SPEF) ] && [ "$$digest" = "$$(cat $(OPENRCX_SPEF).def 2>/dev/null)" ]; then \
		echo "== OpenRCX extraction of $(CORRELATION_DEF) is current"; \
	else echo "== OpenRCX extraction of $(CORRELATION_DEF)"; rm -f $(OPENRCX_SPEF) $(OPENRCX_SPEF).def; \
		TECH_DIR=$(TECH) CORRELATION_DEF=$(CORRELATION_DEF) CORRELATION_EXTRACT=$(OPENRCX_SPEF).new \
		$(OPENRCX) scripts/rc_correlation.tcl > $(CORRELATION)/openrcx.log 2>&1 \
		|| { tail -20 $(CORRELATION)/openrcx.log; echo "openrcx: FAIL, log in $(CORRELATION)/openrcx.log"; exit 1; }; \
		mv $(OPENRCX_SPEF).new $(OPENRCX_SPEF); echo "$$digest" > $(OPENRCX_SPEF).def; fi

# Estimated against extracted wires on the final layout
# $(call correlation_command,WIRE_VALUES,FOLDER)
correlation_command = TECH_DIR=$(TECH) CORRELATION_DB=$(CORRELATION_DB) CORRELATION_SPEF=$(CORRELATION_SPEF) \
	CORRELATION_SDC=$(CORRELATION_SDC) CORRELATION_RC=$(1) CORRELATION_DIR=$(2) \
	$(PLACE_ROUTE) scripts/rc_correlation.tcl

rc-correlation: THREADS = $(CORRELATION_THREADS)
rc-correlation: $(if $(filter $(OPENRCX_SPEF),$(CORRELATION_SPEF)),openrcx-extraction)
	@mkdir -p $(CORRELATION_DIR)
	@echo "== rc_correlation on $(CORRELATION_DB), logged in $(CORRELATION_DIR)/run.log"
	@status=0; $(call correlation_command,$(CORRELATION_RC),$(CORRELATION_DIR)) > $(CORRELATION_DIR)/run.log 2>&1 \
		|| status=$$?; \
	grep '^rc_correlation: ' $(CORRELATION_DIR)/run.log || tail -20 $(CORRELATION_DIR)/run.log; \
	test $$status -eq 0 && grep -q '^rc_correlation: PASS$$' $(CORRELATION_DIR)/run.log

# Causes of the long-net misses, from the tables of the last rc-correlation run
# $(call diagnosis_command,NET_TABLE)
diagnosis_command = python3 scripts/rc_diagnosis.py --nets $(1) --routes $(CORRELATION_DIR)/global_routes.txt \
	--def $(CORRELATION_DEF) --spef $(CORRELATION_SPEF) --rc $(CORRELATION_RC) --layers $(TECH)/layers.tcl \
	--libraries $(TECH)/libraries.tcl --congestion $(CORRELATION_CONGESTION) --out $(CORRELATION_DIR)/diagnosis.txt

rc-diagnosis:
	@$(call diagnosis_command,$(CORRELATION_DIR)/nets.tsv)

# Wire resistance per layer fitted to the extraction, with the vias held at the tech setup's values
# $(call fit_resistance_command,DEF,FOLDER)
fit_resistance_command = python3 scripts/fit_resistance.py --def $(1) --spef $(CORRELATION_SPEF) --rc $(TECH)/rc.tcl \
	--libraries $(TECH)/libraries.tcl --out $(2)/resistance_fit.txt --trial-rc $(2)/resistance_fit_rc.tcl

rc-fit-resistance: $(if $(filter $(OPENRCX_SPEF),$(CORRELATION_SPEF)),openrcx-extraction)
	@mkdir -p $(CORRELATION_DIR)
	@$(call fit_resistance_command,$(CORRELATION_DEF),$(CORRELATION_DIR))

# Setup slack of each stage under the functional constraints, against sign-off's
# Each stage is timed on its saved database with its own wire estimate, under the functional
# constraints and again under the flow's, which must give back the figures that the stage logged.
MARGINS ?= $(BUILD)/margins
MARGIN_STAGES := detail_place cts global_route eco
REPLAY = $(MARGINS)/replay

# $(call margin_command,STAGE,SDC)
margin_command = MARGIN_STAGE=$(1) MARGIN_SDC=$(2) MARGIN_OUT=$(MARGINS) \
	MARGIN_ESTIMATE=$(REPLAY)/global_route_estimate_CORNER.spef $(PLACE_ROUTE) scripts/stage_margins.tcl

# $(call margins_table_command,MEASURED,REPLAYED)
margins_table_command = python3 scripts/stage_margins.py --logs $(LOGS) --measured $(1) --sdc $(FUNC_SDC) \
	--flow-sdc $(FLOW_SDC) --signoff $(SIGNOFF_REPORT) --replayed $(2) --routed $(BUILD)/global_route.def

stage-margins: THREADS = $(CORRELATION_THREADS)
stage-margins:
	@rm -rf $(REPLAY) $(MARGINS)/*.txt
	@mkdir -p $(REPLAY)/reports
	@echo "== stage_margins: replaying the global route stage in $(REPLAY)"
	@ln -s $(abspath $(BUILD)/cts.odb) $(REPLAY)/cts.odb
	@BUILD_DIR=$(REPLAY) $(PLACE_ROUTE) scripts/global_route_replay.tcl > $(REPLAY)/run.log 2>&1 \
		|| { tail -20 $(REPLAY)/run.log; echo "stage_margins: FAIL, the replay stopped, log in $(REPLAY)/run.log"; exit 1; }
	@grep '^timing: global_route ' $(REPLAY)/run.log
	@rm -f $(REPLAY)/global_route.odb
	@for sdc in $(FUNC_SDC) $(FLOW_SDC); do \
		for stage in $(MARGIN_STAGES); do \
			log=$(MARGINS)/$$stage.$$(basename $$sdc .sdc).log; \
			$(call margin_command,$$stage,$$sdc) > $$log 2>&1 \
				|| { tail -20 $$log; echo "stage_margins: FAIL, log in $$log"; exit 1; }; \
			grep '^stage_margins: .* under ' $$log | tail -1; \
		done; \
	done
	@$(call margins_table_command,$(MARGINS),$(REPLAY)/global_route.def) --def $(CORRELATION_DEF) \
		--out $(MARGINS)/margins.txt

# Each on a bad input, which must fail with the expected line
# $(call correlation_case,NAME,EXPECTED,COMMAND)
define correlation_case
	@mkdir -p $(CORRELATION)/cases
	@echo "=== correlation-cases: $(1)"
	@if $(3) > $(CORRELATION)/cases/$(1).log 2>&1; then \
		cat $(CORRELATION)/cases/$(1).log; echo "$(1): passed a bad input"; exit 1; fi
	@grep -E '$(2)' $(CORRELATION)/cases/$(1).log || { tail -20 $(CORRELATION)/cases/$(1).log; \
		echo "$(1): failed otherwise than expected"; exit 1; }
	@echo "$(1): failed as expected"
endef

rc-fit-resistance-case: $(if $(filter $(OPENRCX_SPEF),$(CORRELATION_SPEF)),openrcx-extraction)
	$(call correlation_case,fit_resistance_unknown_via,FAIL.* unknown via or token VIA23_WIDE in net net1$$,\
		$(call fit_resistance_command,tests/cases/fit_resistance_unknown_via.def,$(CORRELATION)/cases))

correlation-cases: THREADS = $(CORRELATION_THREADS)
correlation-cases: $(if $(filter $(OPENRCX_SPEF),$(CORRELATION_SPEF)),openrcx-extraction) rc-fit-resistance-case
	$(call correlation_case,correlation_halved_capacitance,wire capacitance +0\.[4-6][0-9]* over .* FAIL$$,\
		$(call correlation_command,tests/cases/correlation_halved_capacitance.tcl,$(CORRELATION)/cases/halved_capacitance))
	$(call correlation_case,correlation_via_capacitance,FAIL.* sets via capacitance,\
		$(call correlation_command,tests/cases/correlation_via_capacitance.tcl,$(CORRELATION)/cases/via_capacitance))
	$(call correlation_case,correlation_nets_without_diagnostic,FAIL.* has no column global_segments_um$$,\
		$(call diagnosis_command,tests/cases/correlation_nets_without_diagnostic.tsv))
	$(call correlation_case,correlation_report_without_modes,has no figure setup_slack_func_SS_ns,\
		python3 scripts/stage_margins.py --logs $(LOGS) --measured $(MARGINS) \
		--signoff tests/cases/correlation_report_without_modes.json)
	$(call correlation_case,margins_missing_database,FAIL.* missing tests/cases/detail_place.odb$$,\
		BUILD_DIR=tests/cases $(call margin_command,detail_place,$(FUNC_SDC)))
	$(call correlation_case,margins_replay_elsewhere,FAIL.* the replayed global route .* differs from ,\
		$(call margins_table_command,$(MARGINS),$(BUILD)/cts.def))
	$(call correlation_case,margins_missing_figure,FAIL.* no figure hold_wns_ps in .*/detail_place.mdc_func.txt$$,\
		$(call margins_table_command,tests/cases/margins_missing_figure,$(BUILD)/global_route.def))
	$(call correlation_case,margins_unparsable_figure,FAIL.* figure setup_wns_ps in .* is no number: n/a$$,\
		$(call margins_table_command,tests/cases/margins_unparsable_figure,$(BUILD)/global_route.def))
	$(call correlation_case,margins_method_off,FAIL.* under mdc_flow reads setup_wns_ps .* its log ,\
		$(call margins_table_command,tests/cases/margins_method_off,$(BUILD)/global_route.def))

# Slack of the paths that grow with the bank count, on sign-off's slow-corner parasitics
SIGNOFF_SPEF ?= build/signoff/$(DESIGN)/parasitics/SS.spef
.PHONY: growing-paths
growing-paths:
	@GROWING_SDC=$(FUNC_SDC) GROWING_SPEF=$(SIGNOFF_SPEF) $(PLACE_ROUTE) scripts/growing_paths.tcl 2>&1 \
		| grep -E '^(growing_paths|timing|worst slack)' || { echo "growing_paths: FAIL"; exit 1; }
