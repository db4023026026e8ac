# Own sign-off checks

include tools/sim.mk

CHECKS ?= build/checks
CHECK_DIR ?= $(CHECKS)
CHECK_THREADS := 4
own_make := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
comma := ,

# Final netlist where it exists, the placed one until then
FINAL_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/detail_place.v)

# Cell models
# The kit has behavioural models of its RVT cells only. The LVT and SLVT cells
# differ from them in name alone, so renamed copies stand in for them.
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v
THRESHOLD_MODELS := $(foreach vt,L SL,$(patsubst $(KIT_MODELS)/%.v,$(CHECKS)/cells/%_$(vt).v,$(CELL_MODELS)))
SRAM_MODEL := $(PLATFORM_DIR)/verilog/fakeram7_256x256.v
NETLIST_MODELS := $(CELL_MODELS) $(THRESHOLD_MODELS) $(SRAM_MODEL)

$(CHECKS)/cells/%_L.v: $(KIT_MODELS)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS)/cells/%_SL.v: $(KIT_MODELS)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Fail on a missing input
define require
	@for file in $(1); do \
		test -f $$file || { echo "own-checks: FAIL, missing $$file"; exit 1; }; \
	done
endef

# Run a testbench from its file list, passing on exit 0 with its PASS line
# $(call simulate,NAME,FOLDER,TOP,DESIGN)
define simulate
	@echo "== $(1) on $(4), logged in $(2)/run.log"
	@status=0; $(call check_simulation,$(3),$(2)/files.f) > $(2)/run.log 2>&1 || status=$$?; \
	grep -E '$(1): ' $(2)/run.log || tail -20 $(2)/run.log; \
	test $$status -eq 0 && grep -q '^$(1): PASS$$' $(2)/run.log
endef

# Scan shift flush through every chain
# On the spare-cell base the flush must also cover every spare flip-flop of the spare list.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAIN_LIST ?= $(REPORTS)/scan_chains.txt
SCAN_SPARES ?= $(if $(filter mdc_spares,$(LEVEL)),$(REPORTS)/spares.txt)
.PHONY: check-scan-flush
check-scan-flush: $(THRESHOLD_MODELS)
	$(call require,$(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_SPARES))
	@mkdir -p $(CHECK_DIR)/scan_flush
	@python3 scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_LIST) \
		$(addprefix --spares ,$(SCAN_SPARES)) --package $(CHECK_DIR)/scan_flush/scan_flush_chains.sv $(NETLIST_MODELS)
	@printf '%s\n' +define+DUT_TOP=$(TOP_NAME) $(SCAN_NETLIST) $(NETLIST_MODELS) $(CHECK_DIR)/scan_flush/scan_flush_chains.sv \
		scripts/scan_flush_tb.sv > $(CHECK_DIR)/scan_flush/files.f
	$(call simulate,scan_flush,$(CHECK_DIR)/scan_flush,scan_flush_tb,$(SCAN_NETLIST))

# Control outputs after reset from power-up, on the RTL and on netlists
RESET_X_NETLIST ?= $(NETLIST)
.PHONY: check-reset-x-rtl check-reset-x-netlist check-reset-x-final
check-reset-x-rtl:
	$(call require,$(RTL_FILES))
	@mkdir -p $(CHECK_DIR)/reset_x_rtl
	@printf '%s\n' +define+DUT_TOP=$(TOP_NAME) $(RTL_FILES) $(CELL_MODELS) $(SRAM_MODEL) scripts/reset_x_tb.sv > $(CHECK_DIR)/reset_x_rtl/files.f
	$(call simulate,reset_x,$(CHECK_DIR)/reset_x_rtl,reset_x_tb,the RTL)

check-reset-x-netlist: $(THRESHOLD_MODELS)
	$(call require,$(RESET_X_NETLIST))
	@mkdir -p $(CHECK_DIR)/reset_x_netlist
	@printf '%s\n' +define+DUT_TOP=$(TOP_NAME) $(RESET_X_NETLIST) $(NETLIST_MODELS) scripts/reset_x_tb.sv > $(CHECK_DIR)/reset_x_netlist/files.f
	$(call simulate,reset_x,$(CHECK_DIR)/reset_x_netlist,reset_x_tb,$(RESET_X_NETLIST))

check-reset-x-final: $(THRESHOLD_MODELS)
	$(call require,$(FINAL_NETLIST))
	@mkdir -p $(CHECK_DIR)/reset_x_final
	@printf '%s\n' +define+DUT_TOP=$(TOP_NAME) $(FINAL_NETLIST) $(NETLIST_MODELS) scripts/reset_x_tb.sv > $(CHECK_DIR)/reset_x_final/files.f
	$(call simulate,reset_x,$(CHECK_DIR)/reset_x_final,reset_x_tb,$(FINAL_NETLIST))

# Threshold mix of the latest layout
LAYOUT_DEF ?= $(lastword $(BUILD)/detail_place.def $(wildcard $(addprefix $(BUILD)/,cts.def global_route.def detail_route.def eco.def final.def)))
.PHONY: check-slvt-share
check-slvt-share:
	$(call require,$(LAYOUT_DEF))
	@python3 scripts/slvt_share.py --def $(LAYOUT_DEF)

# Utilization, insertion delay and port register arrivals at each corner
# The final layout comes with its extracted parasitics (CORNER in the name stands for the
# corner's where they differ by corner). Other layouts get parasitics estimated from placement.
LAYOUT_SPEF ?= $(if $(filter $(BUILD)/final.def,$(LAYOUT_DEF)),$(BUILD)/final.spef)
CHECK_CORNERS := slow typical fast
CHECK_SDC ?= $(FUNC_SDC)
.PHONY: check-layout-clocks
check-layout-clocks: THREADS = $(CHECK_THREADS)
check-layout-clocks:
	$(call require,$(LAYOUT_DEF) $(LAYOUT_SPEF) $(CHECK_SDC) $(TECH)/libraries.tcl $(TECH)/rc.tcl)
	@mkdir -p $(CHECK_DIR)/layout_clocks
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
		echo "== layout_clocks on $(LAYOUT_DEF) at the $$corner corner"; \
		log=$(CHECK_DIR)/layout_clocks/$$corner.log; \
		CHECK_CORNER=$$corner TECH_DIR=$(TECH) LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF="$(LAYOUT_SPEF)" CHECK_SDC=$(CHECK_SDC) \
			$(PLACE_ROUTE) scripts/layout_clocks.tcl > $$log 2>&1 || failed=1; \
		grep '^layout_clocks: ' $$log || tail -20 $$log; \
		grep -q "^layout_clocks: PASS at the $$corner corner" $$log || failed=1; \
	done; \
	test $$failed -eq 0

# Clock-path slew limit
# The constraints set no set_max_transition -clock_path, so the tree is held only to the
# Liberty slew limits and the clock-pin slew bar, which sign-off checks itself, and no
# measurement of our own is needed. The check fails once such a limit appears, because
# the slew at every tree pin must then be measured at each corner and mode.
CLOCK_SLEW_SDC ?= $(wildcard constraints/*.sdc)
.PHONY: check-clock-slew-limit
check-clock-slew-limit:
	@python3 scripts/clock_slew_limit.py $(CLOCK_SLEW_SDC)

# Wiring and cells in the keep-out and the sensor corridor of the routed layout
RESERVED_DEF ?= $(BUILD)/final.def
.PHONY: check-reserved-wires
check-reserved-wires:
	$(call require,$(RESERVED_DEF) $(TECH)/libraries.tcl)
	@python3 scripts/check_reserved_wires.py --def $(RESERVED_DEF) --libraries $(TECH)/libraries.tcl

# Every check, going on past failures
OWN_CHECKS := check-scan-flush check-reset-x-rtl check-reset-x-netlist check-reset-x-final \
	check-slvt-share check-layout-clocks check-clock-slew-limit check-reserved-wires
.PHONY: own-checks
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		echo "=== own-checks: $$check"; \
		if $(own_make) $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "=== own-checks: $$check failed"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each check on a bad input, which must fail with the expected line
# $(call expect_failure,NAME,EXPECTED,MAKE_ARGUMENTS)
define expect_failure
	@mkdir -p $(CHECKS)/cases/$(1)
	@echo "=== own-checks-cases: $(1)"
	@if $(own_make) $(3) CHECK_DIR=$(CHECKS)/cases/$(1) > $(CHECKS)/cases/$(1).log 2>&1; then \
		cat $(CHECKS)/cases/$(1).log; echo "$(1): passed a bad input"; exit 1; fi
	@grep -E '$(2)' $(CHECKS)/cases/$(1).log || { tail -20 $(CHECKS)/cases/$(1).log; echo "$(1): failed otherwise than expected"; exit 1; }
	@echo "$(1): failed as expected"
endef

.PHONY: own-checks-cases
own-checks-cases:
	$(call expect_failure,scan_flush_gated,chain 1 .* FAIL$$,check-scan-flush \
		SCAN_NETLIST=tests/cases/scan_flush_gated.v SCAN_CHAIN_LIST=tests/cases/scan_flush_gated_chains.txt SCAN_SPARES=)
	$(call expect_failure,scan_flush_short,chain 0 wired with 3 flip-flops$(comma) listed with 2,check-scan-flush \
		SCAN_NETLIST=tests/cases/scan_flush_gated.v SCAN_CHAIN_LIST=tests/cases/scan_flush_short_chains.txt SCAN_SPARES=)
	$(call expect_failure,scan_flush_spare_unchained,spare flip-flop spare_c01_core_flop_0 is on no chain,check-scan-flush \
		SCAN_NETLIST=tests/cases/scan_flush_gated.v SCAN_CHAIN_LIST=tests/cases/scan_flush_gated_chains.txt \
		SCAN_SPARES=tests/cases/scan_flush_spare_unchained.txt)
	$(call expect_failure,reset_x_unreset_ready,unknown samples ing_ready [1-9],check-reset-x-rtl \
		RTL_FILES=tests/cases/reset_x_unreset_ready.sv)
	$(call expect_failure,slvt_share_over,30.00% \(limit 25%\),check-slvt-share LAYOUT_DEF=tests/cases/slvt_share_over.def)
	$(call expect_failure,layout_clocks_late_register,south side.* FAIL$$,check-layout-clocks \
		CHECK_SDC=tests/cases/layout_clocks_late_register.sdc CHECK_CORNERS=slow)
	$(call expect_failure,clock_slew_limit,clock_slew_limit.sdc:5: set_max_transition -clock_path,check-clock-slew-limit \
		CLOCK_SLEW_SDC=tests/cases/clock_slew_limit.sdc)
	$(call expect_failure,reserved_wire_through,keep-out .* um: .*wires 1$(comma) via landings 2$(comma) .*FAIL$$,check-reserved-wires \
		RESERVED_DEF=tests/cases/reserved_wire_through.def)
