BUILD := build
KIT := $(BUILD)/kit
PYTHON := python3
ifeq ($(wildcard $(FLOW_HOME)/platforms/asap7),)
$(error FLOW_HOME must name the open flow scripts' flow folder, which holds platforms/asap7)
endif
PLATFORM := $(FLOW_HOME)/platforms/asap7

PART_RTL := $(sort $(wildcard rtl/common/*.v rtl/part/*.v))
TOP_RTL := $(sort $(wildcard rtl/common/*.v rtl/top/*.v)) rtl/part/lbr_partition.v
SIZES := 1 2 3

.PHONY: ci kit synth-part synth-top size audit audit-bad flow-slack flow-slack-bad clean FORCE

# every landing check, as CI runs it
ci:
	scripts/ci.sh

kit: $(KIT)/approved_cells.txt
synth-part: $(BUILD)/lbr_partition/synth/synth.v
synth-top: $(BUILD)/nyeri_lbr/synth/synth.v
size: $(BUILD)/size/table.txt

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk

# A stage reruns when its command or the content of its inputs changes. The
# stamp is rewritten only then, so dates alone never start a stage.
%/inputs.stamp: FORCE
	@scripts/stamp.sh $@ '$(STAMP_COMMAND)' $(STAMP_INPUTS)
FORCE:
.PRECIOUS: %/inputs.stamp

# approved view
$(KIT)/inputs.stamp: STAMP_COMMAND = $(PYTHON) scripts/approved_view.py --out $(KIT)
$(KIT)/inputs.stamp: STAMP_INPUTS = scripts/approved_view.py $(wildcard $(PLATFORM)/lib/NLDM/*.lib* $(PLATFORM)/lef/*.lef)
$(KIT)/approved_cells.txt $(KIT)/dont_use.txt &: $(KIT)/inputs.stamp
	$(PYTHON) scripts/approved_view.py --out $(KIT)

# cell audit of each level: its synthesized netlist, and the DEF of the last
# layout stage that has run (the final layout, else the ECO stage's), with
# every cell that layout added
audit: audit-bad $(KIT)/approved_cells.txt synth-part synth-top
	$(PYTHON) scripts/audit_cells.py --approved $(KIT)/approved_cells.txt --level lbr_partition \
		--layout-dir $(BUILD)/lbr_partition $(BUILD)/lbr_partition/synth/synth.v
	$(PYTHON) scripts/audit_cells.py --approved $(KIT)/approved_cells.txt --level nyeri_lbr --block lbr_partition \
		--layout-dir $(BUILD)/nyeri_lbr $(BUILD)/nyeri_lbr/synth/synth.v

# The audit must reject a netlist that breaks both rules, a last layout that
# breaks both while the netlist and an earlier stage's layout pass, and a
# stage that has run without its layout.
AUDIT_LAYOUT_CASES := tests/cases/audit_layout_bad
audit-bad: $(KIT)/approved_cells.txt
	@report=$$($(PYTHON) scripts/audit_cells.py --approved $< tests/cases/audit_bad.v); status=$$?; \
	echo "$$report"; test $$status -eq 1 && echo "$$report" | grep -q 'FAIL.*unapproved' \
	&& echo "$$report" | grep -q 'FAIL.*SLVT share' && echo "audit rejects tests/cases/audit_bad.v as it must"
	@report=$$($(PYTHON) scripts/audit_cells.py --approved $< --level layout_bad --layout-dir $(AUDIT_LAYOUT_CASES)/bad \
		$(AUDIT_LAYOUT_CASES)/clean.v); status=$$?; \
	echo "$$report"; test $$status -eq 1 && echo "$$report" | grep -q 'layout: .*/bad/eco/eco.def' \
	&& echo "$$report" | grep -q 'FAIL layout_bad: def has 1 unapproved' \
	&& echo "$$report" | grep -q 'FAIL layout_bad: def SLVT share' \
	&& ! echo "$$report" | grep -q 'FAIL layout_bad: netlist' \
	&& echo "audit rejects the last layout of $(AUDIT_LAYOUT_CASES)/bad as it must"
	@report=$$($(PYTHON) scripts/audit_cells.py --approved $< --level layout_missing --layout-dir $(AUDIT_LAYOUT_CASES)/missing \
		$(AUDIT_LAYOUT_CASES)/clean.v); status=$$?; \
	echo "$$report"; test $$status -eq 1 && echo "$$report" | grep -q 'FAIL layout_missing: .*the route stage has run, but its layout' \
	&& echo "audit rejects $(AUDIT_LAYOUT_CASES)/missing, a stage without its layout, as it must"

# slack and router markers of each level's last flow stage, against the open
# items' figures
flow-slack:
	$(PYTHON) scripts/flow_slack.py lbr_partition nyeri_lbr

# The flow-slack check must reject an unlisted miss, a miss or marker count
# worse than its row, an ECO stage without slack against the committed
# constraints and a row under which nothing fails, and pass a miss within its
# row.
FLOW_SLACK_CASES := tests/cases/flow_slack_bad
flow_slack_case = $(PYTHON) scripts/flow_slack.py --build $(FLOW_SLACK_CASES) --pending $(FLOW_SLACK_CASES)/pending $(1)
flow-slack-bad:
	@mkdir -p $(BUILD)/flow_slack_bad
	@for level in bad_level worse_level bare_level stale_level; do \
		$(call flow_slack_case,$$level) > $(BUILD)/flow_slack_bad/$$level.txt; status=$$?; \
		cat $(BUILD)/flow_slack_bad/$$level.txt; \
		test $$status -eq 1 || { echo "flow-slack-bad: $$level passed, and must fail"; exit 1; }; \
	done
	@grep -q 'setup at ss: .*: FAIL$$' $(BUILD)/flow_slack_bad/bad_level.txt
	@grep -q 'router markers: FAIL$$' $(BUILD)/flow_slack_bad/bad_level.txt
	@grep -q 'wns -250.0 ps.*FAIL: worse than listed' $(BUILD)/flow_slack_bad/worse_level.txt
	@grep -q '5 router markers: FAIL: worse than listed' $(BUILD)/flow_slack_bad/worse_level.txt
	@grep -q 'no slack lines against the committed constraints' $(BUILD)/flow_slack_bad/bare_level.txt
	@grep -q 'FAIL: signoff/pending lists flow_hold_stale_level, but nothing fails under it' $(BUILD)/flow_slack_bad/stale_level.txt
	@$(call flow_slack_case,listed_level) || { echo "flow-slack-bad: listed_level failed, and must pass"; exit 1; }
	@echo "flow-slack-bad: every bad case fails as it must, and the listed miss passes"

clean:
	rm -rf $(BUILD)/*
-include flow/handoff.mk
