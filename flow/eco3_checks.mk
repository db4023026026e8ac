# Release 1.5's own checks

ECO3_CHECKS := build/checks/$(ECO3)
ECO3_USED := $(ECO3_REPORTS)/metal_eco.spares.tsv
ECO3_FREE := $(ECO3_ECO)/spares_free.txt
ECO3_CHAINS := $(SPARES_BUILD)/reports/scan_chains.txt
ECO3_HANDOFF := $(ECO3_BUILD)/handoff
ECO3_SPARE_LIST := $(ECO3_HANDOFF)/$(ECO3)_spares.tsv

.PHONY: mdc_eco3-spare-fabric mdc_eco3-spare-fabric-case mdc_eco3-spare-list mdc_eco3-spare-list-check \
	mdc_eco3-spare-list-case mdc_eco3-own-checks mdc_eco3-rc-correlation

# Spare fabric of the changed layout
# The change keeps release 1.4's cells and chains, so the check reads release 1.4's stage list and
# chain list with the stage's table of used spares. The identifier must read the version byte of
# the level's RTL.
ECO3_FABRIC_INPUTS = $(ECO3_FINAL) $(SPARES_BUILD)/tech/libraries.tcl $(SPARES_BUILD)/reports/spares.txt \
	$(ECO3_CHAINS) $(ECO3_USED) flow/settings.tcl flow/settings_$(SPARES).tcl
ECO3_FABRIC = python3 scripts/spare_fabric.py --def $(ECO3_FINAL) --libraries $(SPARES_BUILD)/tech/libraries.tcl \
	--spares $(SPARES_BUILD)/reports/spares.txt --chains $(ECO3_CHAINS) \
	--settings flow/settings.tcl flow/settings_$(SPARES).tcl

# $(call rtl_version,RTL_FILES), as a shell expression
rtl_version = $$(sed -n "s/^ *localparam logic \[7:0\] VERSION = 8'h\([0-9A-Fa-f]\{2\}\);.*/0x\1/p" \
	$(filter %/mdc_regs.sv,$(1)) < /dev/null)

mdc_eco3-spare-fabric:
	$(call require,$(ECO3_FABRIC_INPUTS) $(filter %/mdc_regs.sv,$(ECO3_RTL_FILES)))
	@mkdir -p $(ECO3_CHECKS)/spare_fabric
	@version=$(call rtl_version,$(ECO3_RTL_FILES)); \
	test -n "$$version" || { echo "mdc_eco3-spare-fabric: FAIL, no version byte in the level's RTL"; exit 1; }; \
	$(ECO3_FABRIC) --used $(ECO3_USED) --version $$version --report $(ECO3_CHECKS)/spare_fabric/report.txt \
		--list $(ECO3_CHECKS)/spare_fabric/spare_list.tsv --ties $(ECO3_CHECKS)/spare_fabric/identifier_ties.tsv

# The check on bad inputs, each of which must fail with the expected line and verdict
# $(call eco3_fabric_case,NAME,WHAT,OPTIONS,LINE,VERDICT)
define eco3_fabric_case
	@echo "=== mdc_eco3-spare-fabric-case: $(2)"
	@if $(ECO3_FABRIC) $(3) > $(ECO3_CHECKS)/cases/$(1).log 2>&1; then \
		cat $(ECO3_CHECKS)/cases/$(1).log; echo "mdc_eco3-spare-fabric-case: $(1) passed a bad input"; exit 1; fi
	@grep -E '$(4)' $(ECO3_CHECKS)/cases/$(1).log && grep -qx 'spare_fabric: FAIL, $(5)' $(ECO3_CHECKS)/cases/$(1).log || \
		{ tail -20 $(ECO3_CHECKS)/cases/$(1).log; echo "mdc_eco3-spare-fabric-case: $(1) failed otherwise than expected"; exit 1; }
	@echo "mdc_eco3-spare-fabric-case: $(1) failed as expected"
endef

# Write a used table with one change, checking that it differs from the stage's by exactly one row
# $(call eco3_used_case,TABLE,COMMAND,ROWS_MORE)
define eco3_used_case
	@$(2) > $(1)
	@test $$(wc -l < $(1)) -eq $$(($$(wc -l < $(ECO3_USED)) + $(3))) && ! cmp -s $(1) $(ECO3_USED) \
		|| { echo "mdc_eco3-spare-fabric-case: $(1) is not the stage's table with one row changed"; exit 1; }
endef

# The bad inputs: a used spare left out of the used table, a free spare listed as used, an AOI22
# listed as a NAND2 while its B inputs are wired, and release 1.4's version byte
ECO3_CASE_UNLISTED ?= spare_c69_nor2_0
ECO3_CASE_IDLE ?= spare_c00_inv_0
ECO3_CASE_NAND2 ?= spare_c69_aoi22_0
ECO3_CASE_VERSION_LINE = ^spare_fabric: identifier ties: version byte 0x05 \(expected 0x04\) .*FAIL$$
mdc_eco3-spare-fabric-case:
	$(call require,$(ECO3_FABRIC_INPUTS) $(SPARES_BUILD)/handoff/mdc_spares.tsv $(filter %/mdc_regs.sv,$(SPARES_RTL_FILES)))
	@mkdir -p $(ECO3_CHECKS)/cases
	$(call eco3_used_case,$(ECO3_CHECKS)/cases/used_unlisted.tsv,grep -vP '\t$(ECO3_CASE_UNLISTED)\t' $(ECO3_USED),-1)
	$(call eco3_fabric_case,fabric_unlisted,$(ECO3_CASE_UNLISTED) left out of the used table,\
		--used $(ECO3_CHECKS)/cases/used_unlisted.tsv,^spare_fabric:   not as built and not listed as used: $(ECO3_CASE_UNLISTED)$$,ties)
	$(call eco3_used_case,$(ECO3_CHECKS)/cases/used_idle.tsv,{ cat $(ECO3_USED); awk -F'\t' '$$1 == "$(ECO3_CASE_IDLE)" \
		{print "idle\t" $$3 "\t" $$1 "\t" $$3 "\t" $$2 "\t" $$9 "\t" $$10 "\t0.0"}' $(SPARES_BUILD)/handoff/mdc_spares.tsv; },1)
	$(call eco3_fabric_case,fabric_idle,$(ECO3_CASE_IDLE) listed as used,\
		--used $(ECO3_CHECKS)/cases/used_idle.tsv,^spare_fabric:   $(ECO3_CASE_IDLE) has every input on .*_tie.s net$$,used)
	$(call eco3_used_case,$(ECO3_CHECKS)/cases/used_nand2.tsv,awk -F'\t' -v OFS='\t' \
		'$$3 == "$(ECO3_CASE_NAND2)" {$$2 = "nand2"} {print}' $(ECO3_USED),0)
	$(call eco3_fabric_case,fabric_nand2,$(ECO3_CASE_NAND2) listed as a NAND2,\
		--used $(ECO3_CHECKS)/cases/used_nand2.tsv,^spare_fabric:   $(ECO3_CASE_NAND2) \(aoi22 as nand2\) pin B[12] not on,used)
	$(call eco3_fabric_case,fabric_version,release 1.4's version byte expected,\
		--used $(ECO3_USED) --version $(call rtl_version,$(SPARES_RTL_FILES)) --ties $(ECO3_CHECKS)/cases/identifier_ties.tsv,$\
		$(ECO3_CASE_VERSION_LINE),identifier ties)

# Hand-off spare list of release 1.5 from its fabric report, with the free spares only
# Every later change starts from this list, not from release 1.4's.
# $(call eco3_list_check,LIST,LOG)
eco3_list_check = status=0; $(ECO3_FABRIC) --used $(ECO3_USED) --check-list $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '^spare_fabric: (hand-off list: |  .* is (not )?listed|PASS$$|FAIL)' $(2) || true; exit $$status
mdc_eco3-spare-list: mdc_eco3-spare-fabric
	@mkdir -p $(ECO3_HANDOFF)
	@cp $(ECO3_CHECKS)/spare_fabric/spare_list.tsv $(ECO3_SPARE_LIST)
	@cp $(ECO3_CHECKS)/spare_fabric/identifier_ties.tsv $(ECO3_HANDOFF)/mdc_identifier_ties.tsv
	@echo "mdc_eco3-spare-list: wrote $(ECO3_SPARE_LIST) and mdc_identifier_ties.tsv"
	@$(call eco3_list_check,$(ECO3_SPARE_LIST),$(ECO3_CHECKS)/spare_list_check.log)

# The hand-off list against the fabric report of the layout
mdc_eco3-spare-list-check:
	$(call require,$(ECO3_FABRIC_INPUTS) $(ECO3_SPARE_LIST))
	@$(call eco3_list_check,$(ECO3_SPARE_LIST),$(ECO3_CHECKS)/spare_list_check.log)

# A hand-off list that still holds a used spare, which must fail on it
ECO3_CASE_LISTED ?= spare_c69_core_flop_3
ECO3_LIST_CASE := $(ECO3_CHECKS)/cases/spare_list_used
mdc_eco3-spare-list-case:
	$(call require,$(ECO3_FABRIC_INPUTS) $(ECO3_SPARE_LIST) $(SPARES_BUILD)/handoff/mdc_spares.tsv)
	@mkdir -p $(dir $(ECO3_LIST_CASE))
	@echo "=== mdc_eco3-spare-list-case: $(ECO3_CASE_LISTED) back in the hand-off list"
	@{ cat $(ECO3_SPARE_LIST); grep -P '^$(ECO3_CASE_LISTED)\t' $(SPARES_BUILD)/handoff/mdc_spares.tsv; } > $(ECO3_LIST_CASE).tsv
	@test $$(wc -l < $(ECO3_LIST_CASE).tsv) -eq $$(($$(wc -l < $(ECO3_SPARE_LIST)) + 1)) \
		|| { echo "mdc_eco3-spare-list-case: $(ECO3_CASE_LISTED) is not in release 1.4's list once"; exit 1; }
	@if ($(call eco3_list_check,$(ECO3_LIST_CASE).tsv,$(ECO3_LIST_CASE).log)); then \
		echo "mdc_eco3-spare-list-case: passed a bad input"; exit 1; fi
	@grep -q '^spare_fabric:   $(ECO3_CASE_LISTED) is listed, but the change uses it$$' $(ECO3_LIST_CASE).log \
		&& grep -qx 'spare_fabric: FAIL, hand-off list' $(ECO3_LIST_CASE).log \
		|| { echo "mdc_eco3-spare-list-case: failed otherwise than expected"; exit 1; }
	@echo "mdc_eco3-spare-list-case: failed as expected"

# Own checks on the changed layout, with release 1.4's technology and chains
# The scan flush takes the free spare flip-flops as spares. The used one is now an ordinary
# register, so its chain must be traced as listed and must flush.
mdc_eco3-own-checks:
	$(call require,$(ECO3_USED) $(ECO3_CHAINS))
	@mkdir -p $(ECO3_CHECKS)
	@status=0; $(own_make) own-checks LEVEL=$(SPARES) CHECKS=$(ECO3_CHECKS) CHECK_DIR=$(ECO3_CHECKS) \
		FINAL_NETLIST=$(ECO3_BUILD)/final.v SCAN_CHAIN_LIST=$(ECO3_CHAINS) SCAN_SPARES=$(ECO3_FREE) \
		RTL_FILES="$(ECO3_RTL_FILES)" RESET_X_NETLIST=$(ECO3_NETLIST) LAYOUT_DEF=$(ECO3_FINAL) \
		LAYOUT_SPEF=$(ECO3_BUILD)/final.spef RESERVED_DEF=$(ECO3_FINAL) 2>&1 | tee $(ECO3_CHECKS)/own_checks.log \
		|| status=1; \
	flops=$$(awk -F'\t' '$$2 == "flop" {print $$3}' $(ECO3_USED)); \
	test -n "$$flops" || { echo "mdc_eco3-own-checks: FAIL, $(ECO3_USED) lists no flip-flop"; status=1; }; \
	for flop in $$flops; do \
		place=($$(awk -F'\t' -v flop=$$flop '$$3 == flop {print $$1, $$2}' $(ECO3_CHAINS))); \
		length=$$(awk -F'\t' -v chain="$${place[0]}" '$$1 == chain' $(ECO3_CHAINS) | wc -l); \
		if [ $${#place[@]} -eq 2 ] \
			&& grep -q "^scan_flush: chain $${place[0]} traced, $$length flip-flops," $(ECO3_CHECKS)/own_checks.log \
			&& grep -qx "scan_flush: chain $${place[0]} length $$length, .*, pass" $(ECO3_CHECKS)/scan_flush/run.log; then \
			echo "mdc_eco3-own-checks: $$flop traced and flushed at position $${place[1]} of chain $${place[0]}"; \
		else echo "mdc_eco3-own-checks: FAIL, used flip-flop $$flop not seen flushed on a chain"; status=1; fi; \
	done; \
	exit $$status

# RC correlation on the changed layout
mdc_eco3-rc-correlation:
	@$(own_make) rc-correlation LEVEL=$(SPARES) CORRELATION=build/correlation/$(ECO3) CORRELATION_DB=$(ECO3_BUILD)/final.odb \
		CORRELATION_DEF=$(ECO3_FINAL) SIGNOFF_REPORT=build/signoff/$(ECO3)/report.json
