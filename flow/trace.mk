# Hold buffers of each level by the kind of path they pad, on the final
# database and its extraction at the fast corner, and the placed cells with
# the hold buffers split by those kinds.
HOLD := $(FLOW_BUILD)/hold_trace
HOLD_CORNER := ff
hold_command = HOLD_LEVEL=$(1) HOLD_CORNER=$(HOLD_CORNER) HOLD_LIBERTY="$(call level_liberty,$(1),$(HOLD_CORNER))" \
	HOLD_DATABASE=$(2) HOLD_SPEF=$(HANDOFF)/$(1)/$(1).spef HOLD_SDC=$(FLOW_CONSTRAINTS)/$(1).func.sdc \
	$(if $(filter $(TOP),$(1)),HOLD_BLOCK=$(PART)) HOLD_REPORT=$(3)/$(1).txt HOLD_LIST=$(3)/$(1).tsv \
	$(PNR) scripts/hold_trace.tcl

# split a level's sign-off power by kind; the top counts each partition by
# the partition's own split
POWER := $(FLOW_BUILD)/power_split
power_command = $(PYTHON) scripts/power_split.py --power $(2) --report $(FLOW_BUILD)/signoff/$(1)/report.json \
	--limits signoff/$(1).limits.toml --def $(FLOW_BUILD)/$(1)/final/final.def \
	--netlist $(FLOW_BUILD)/$(1)/synth/synth.v --out $(3)/$(1).tsv \
	$(if $(filter $(TOP),$(1)),--block $(PART)=$(3)/$(PART).tsv)
POWER_INPUTS := $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/signoff/$(level)/power/instances.tsv \
	$(FLOW_BUILD)/signoff/$(level)/report.json $(FLOW_BUILD)/$(level)/final/final.def)

.PHONY: hold-trace hold-trace-bad cell-breakdown-holds cell-breakdown-holds-bad power-split power-split-bad

hold-trace: $(foreach level,$(FLOW_LEVELS),$(HANDOFF)/$(level)/$(level).spef)
	@mkdir -p $(HOLD); failed=0; \
	$(foreach level,$(FLOW_LEVELS),\
		$(call hold_command,$(level),$(FLOW_BUILD)/$(level)/final/final.odb,$(HOLD)) > $(HOLD)/$(level).log 2>&1 \
			|| failed=1; \
		grep '^hold:' $(HOLD)/$(level).log || tail -n 5 $(HOLD)/$(level).log;) \
	test $$failed -eq 0

# the trace must fail on a partition with a hold buffer in a register's clock
hold-trace-bad: $(HANDOFF)/$(PART)/$(PART).spef
	@mkdir -p $(HOLD)/bad
	@HOLD_BAD_INPUT=$(FLOW_BUILD)/$(PART)/final/final.odb HOLD_BAD_OUTPUT=$(HOLD)/bad/bad.odb \
		$(PNR) tests/cases/hold_trace_bad.tcl > $(HOLD)/bad/edit.log 2>&1 || { tail -n 5 $(HOLD)/bad/edit.log; exit 1; }
	@$(call hold_command,$(PART),$(HOLD)/bad/bad.odb,$(HOLD)/bad) > $(HOLD)/bad/log.txt 2>&1; test $$? -eq 1 \
		&& grep -q '^hold: unclassified hold999999 ' $(HOLD)/bad/log.txt \
		&& grep -q '^hold: .* 1 unclassified FAIL' $(HOLD)/bad/log.txt \
		&& echo "the hold trace fails on a hold buffer in a clock pin as it must"

cell-breakdown-holds: hold-trace $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/final/final.def)
	@mkdir -p $(BREAKDOWN); failed=0; \
	$(foreach level,$(FLOW_LEVELS),$(call breakdown_command,$(level)) --hold-trace $(HOLD)/$(level).tsv --rst \
		> $(BREAKDOWN)/$(level)_holds.txt 2>&1 || failed=1; \
		sed -n '/^$(subst /,\/,$(HOLD))/,$$p' $(BREAKDOWN)/$(level)_holds.txt;) \
	test $$failed -eq 0

# the count must stop where the trace misses a hold buffer of the DEF
cell-breakdown-holds-bad:
	@mkdir -p $(BREAKDOWN)
	@case=tests/cases/cell_breakdown_trace_bad; $(PYTHON) scripts/cell_breakdown.py \
		--hold-trace $$case/hold_trace.tsv tests/cases/cell_breakdown_bad/synth.v $$case/place.def $$case/final.def \
		> $(BREAKDOWN)/holds_bad.txt 2>&1; test $$? -eq 1 \
		&& grep -q 'FAIL: the DEF holds 2 hold buffers and the trace lists 1 .*hold2' $(BREAKDOWN)/holds_bad.txt \
		&& echo "the cell count stops at a hold buffer that the trace misses as it must"

# the partition first, since the top counts it
power-split: $(POWER_INPUTS)
	@mkdir -p $(POWER)
	@$(foreach level,$(FLOW_LEVELS),\
		$(call power_command,$(level),$(FLOW_BUILD)/signoff/$(level)/power/instances.tsv,$(POWER)) \
			> $(POWER)/$(level).txt 2>&1 || { cat $(POWER)/$(level).txt; exit 1; }; \
		cat $(POWER)/$(level).txt;)

# the split must fail on the partition's power table without one SRAM
power-split-bad: $(POWER_INPUTS)
	@mkdir -p $(POWER)/bad
	@grep -v -F 'u_store.g_bank[0].u_low.u_macro' $(FLOW_BUILD)/signoff/$(PART)/power/instances.tsv \
		> $(POWER)/bad/instances.tsv
	@$(call power_command,$(PART),$(POWER)/bad/instances.tsv,$(POWER)/bad) > $(POWER)/bad/log.txt 2>&1; \
		test $$? -eq 1 && grep -q 'power: FAIL 1 instances of the DEF have no power' $(POWER)/bad/log.txt \
		&& grep -q 'power: FAIL the split gives' $(POWER)/bad/log.txt \
		&& echo "the power split fails on a power table without one SRAM as it must"
