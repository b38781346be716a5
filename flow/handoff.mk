HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# a release run writes its figures to the run records
SIGNOFF_FLAGS ?= --record
# Recipes call make through this name, so that make -n prints them and runs
# nothing, where a recipe naming MAKE would run whole.
SUBMAKE = $(MAKE)

# fillers on the routed layout
$(eval $(call layout_stage,final,eco,final))
$(FLOW_BUILD)/%/final/final.def: $(FLOW_BUILD)/%/final/final.odb ;

# GDS of each level, streamed with the platform's layer map, cells kept as
# instances and their layout merged in; the SRAM has no layout and stays a
# black box
LAYER_TECH := $(FLOW_PLATFORM)/KLayout/asap7.lyt
CELL_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef
CELL_GDS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLACK_BOXES := fakeram7_64x256
stream_lefs_$(PART) := $(CELL_LEFS)
stream_lefs_$(TOP) := $(CELL_LEFS) $(PART_VIEWS)/$(PART).lef
stream_blocks_$(TOP) := $(FLOW_BUILD)/$(PART)/final/final.gds

stream_command = $(STREAM_PYTHON) scripts/stream_gds.py --def $(FLOW_BUILD)/$(1)/final/final.def --lyt $(LAYER_TECH) \
	$(addprefix --lef ,$(stream_lefs_$(1))) $(addprefix --gds ,$(CELL_GDS) $(stream_blocks_$(1))) \
	$(addprefix --black-box ,$(BLACK_BOXES)) --out $(FLOW_BUILD)/$(1)/final/final.gds

define stream_rules
$(FLOW_BUILD)/$(1)/final/gds/inputs.stamp: $(FLOW_BUILD)/$(1)/final/final.def $(stream_blocks_$(1))
$(FLOW_BUILD)/$(1)/final/gds/inputs.stamp: STAMP_COMMAND = $(call stream_command,$(1))
$(FLOW_BUILD)/$(1)/final/gds/inputs.stamp: STAMP_INPUTS = scripts/stream_gds.py $(LAYER_TECH) \
	$(FLOW_BUILD)/$(1)/final/final.def $(stream_lefs_$(1)) $(CELL_GDS) $(stream_blocks_$(1))
$(FLOW_BUILD)/$(1)/final/final.gds: $(FLOW_BUILD)/$(1)/final/gds/inputs.stamp
	$(call stream_command,$(1)) > $(FLOW_BUILD)/$(1)/final/gds/log.txt 2>&1 \
		|| { tail -n 20 $(FLOW_BUILD)/$(1)/final/gds/log.txt; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/$(1)/final/gds/log.txt
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call stream_rules,$(level))))

# The views rule writes the typical model beside the slow and fast ones. Its
# stamp is dropped if the model is missing, so that the rule runs again.
$(PART_VIEWS)/$(PART)_tt.lib: $(PART_VIEW_FILES)
	@test -f $@ || { rm -f $(PART_VIEWS)/inputs.stamp; $(SUBMAKE) --no-print-directory views-part; }

# cell libraries of one corner, as the flow reads them
corner_liberty = $(foreach vt,RVT LVT SLVT,$(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
		$(foreach group,SIMPLE AO OA,$(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(foreach vt,RVT LVT,$(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(FLOW_PLATFORM)/lib/NLDM/fakeram7_64x256.lib
corner_tag_ss := SS
corner_tag_tt := TT
corner_tag_ff := FF

# a level's libraries of one corner, the partition's timing model among the top's
level_liberty = $(call corner_liberty,$(corner_tag_$(2))) $(if $(filter $(TOP),$(1)),$(PART_VIEWS)/$(PART)_$(2).lib)

# Hand-off views of each level: GDS, abstract, a timing model of each corner,
# netlist, parasitics and constraints. Each model is written in a session of
# its own from the constraints without their driving cells, and the slow
# corner's session comes first, since it extracts the parasitics.
model_sdc = $(FLOW_BUILD)/$(1)/final/model.sdc
handoff_command = $(call step_env,handoff,$(1),$(FLOW_BUILD)/$(1)/final/final.odb,$(HANDOFF)/$(1),\
	FLOW_SDC=$(call model_sdc,$(1)) FLOW_CLOCK_TREE=1 FLOW_CORNERS=$(2)) $(PNR) flow/handoff.tcl
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc)) \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

# The hand-off constraints of a mode and corner are the level's own, with
# each port delay that counts from the mean register arrival written out
# against the reference pin that the corner's session on the final layout
# and its parasitics finds, so that they need no procedure of sign-off.
HANDOFF_MODES := func shift
handoff_sdc = $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc
handoff_sdc_command = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	HANDOFF_LIBERTY="$(call level_liberty,$(1),$(3))" HANDOFF_DATABASE=$(FLOW_BUILD)/$(1)/final/final.odb \
	HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_SDC=$(FLOW_CONSTRAINTS)/$(1).$(2).sdc \
	HANDOFF_OUTPUT=$(call handoff_sdc,$(1),$(2),$(3)) $(PNR) flow/handoff_sdc.tcl
handoff_sdc_commands = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_sdc_command,$(1),$(mode),$(corner))))

define handoff_rules
$(HANDOFF)/$(1)/inputs.stamp: $(FLOW_BUILD)/$(1)/final/final.odb $(FLOW_BUILD)/$(1)/final/final.gds \
	$(if $(filter $(TOP),$(1)),$(PART_VIEWS)/$(PART)_tt.lib)
$(HANDOFF)/$(1)/inputs.stamp: STAMP_COMMAND = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_command,$(1),$(corner))) \
	$(call handoff_sdc_commands,$(1))
$(HANDOFF)/$(1)/inputs.stamp: STAMP_INPUTS = flow/handoff.tcl flow/supply_pins.tcl flow/handoff_sdc.tcl $(call level_inputs,$(1)) \
	$(FLOW_BUILD)/$(1)/final/final.odb $(FLOW_BUILD)/$(1)/final/final.gds \
	$(if $(filter $(TOP),$(1)),$(PART_VIEWS)/$(PART)_tt.lib)
$(call handoff_files,$(1)) $(HANDOFF)/$(1)/SHA256SUMS &: $(HANDOFF)/$(1)/inputs.stamp
	sed '/^set_driving_cell/d' $(FLOW_CONSTRAINTS)/$(1).func.sdc > $(call model_sdc,$(1))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_command,$(1),$(corner)) \
		> $(FLOW_BUILD)/$(1)/final/handoff_$(corner).log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/$(1)/final/handoff_$(corner).log; exit 1; };)
	rm -f $(HANDOFF)/$(1)/*.sdc
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call handoff_sdc_command,$(1),$(mode),$(corner)) > $(FLOW_BUILD)/$(1)/final/handoff_$(mode)_$(corner)_sdc.log 2>&1 \
		|| { tail -n 30 $(FLOW_BUILD)/$(1)/final/handoff_$(mode)_$(corner)_sdc.log; exit 1; };))
	cp $(FLOW_BUILD)/$(1)/final/final.gds $(HANDOFF)/$(1)/$(1).gds
	cd $(HANDOFF)/$(1) && sha256sum $(notdir $(call handoff_files,$(1))) > SHA256SUMS
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_rules,$(level))))

# Each level, mode and corner is timed on its final layout twice, in
# sessions of their own: under the committed constraints and under the
# hand-off file alone. Every path group's and port's worst setup and hold
# slack must agree within HANDOFF_SDC_LIMIT (ps). The sign-off run's slacks
# of the same mode and corner are set beside them and not judged, since
# sign-off extracts anew and picks its own reference pins.
HANDOFF_CHECK := $(FLOW_BUILD)/handoff_sdc_check
HANDOFF_SDC_LIMIT ?= 0.05
handoff_timing_command = TIMING_CORNER=$(2) TIMING_LIBERTY="$(call level_liberty,$(1),$(2))" \
	TIMING_DATABASE=$(FLOW_BUILD)/$(1)/final/final.odb TIMING_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	TIMING_SDC=$(3) TIMING_REPORT=$(4) $(if $(5),TIMING_COMMITTED=1) $(PNR) scripts/handoff_sdc_timing.tcl
# level, mode, corner, output folder, hand-off file
handoff_case_name = $(4)/$(1)_$(2)_$(3)
handoff_case = { $(call handoff_timing_command,$(1),$(3),$(FLOW_CONSTRAINTS)/$(1).$(2).sdc,$(handoff_case_name)_committed.tsv,1) \
		> $(handoff_case_name)_committed.log 2>&1 \
		|| { echo "handoff-sdc: $(1) $(2) $(3) FAIL, the session on the committed constraints stopped"; \
			tail -n 5 $(handoff_case_name)_committed.log; false; }; } \
	&& { $(call handoff_timing_command,$(1),$(3),$(5),$(handoff_case_name)_handoff.tsv) > $(handoff_case_name)_handoff.log 2>&1 \
		|| { echo "handoff-sdc: $(1) $(2) $(3) FAIL, the session on $(5) stopped"; \
			tail -n 5 $(handoff_case_name)_handoff.log; false; }; } \
	&& $(PYTHON) scripts/handoff_sdc_compare.py --label "$(1) $(2) $(3)" --limit $(HANDOFF_SDC_LIMIT) \
		--signoff $(FLOW_BUILD)/signoff/$(1)/timing/$(2)/$(corner_tag_$(3))/sta.tsv \
		$(handoff_case_name)_committed.tsv $(handoff_case_name)_handoff.tsv

# Flat timing of the top with each partition instance linked to the
# partition's netlist and parasitics, one session a corner and mode.
# FLAT_SLACK_LIMIT (ps) raises the slack that passes.
FLAT := $(FLOW_BUILD)/flat_timing
FLAT_CORNERS := ss ff
FLAT_MODES := func shift
flat_command = FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_TOP=$(TOP) FLAT_BLOCK=$(PART) \
	FLAT_LIBERTY="$(call corner_liberty,$(corner_tag_$(2)))" \
	FLAT_TOP_NETLIST=$(HANDOFF)/$(TOP)/$(TOP).v FLAT_TOP_SPEF=$(HANDOFF)/$(TOP)/$(TOP).spef \
	FLAT_BLOCK_NETLIST=$(HANDOFF)/$(PART)/$(PART).v FLAT_BLOCK_SPEF=$(HANDOFF)/$(PART)/$(PART).spef \
	FLAT_SDC=$(FLOW_CONSTRAINTS)/$(TOP).$(1).sdc FLAT_REPORT=$(3)/$(1)_$(2).txt \
	$(if $(FLAT_SLACK_LIMIT),FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT)) $(PNR) scripts/flat_timing.tcl
FLAT_INPUTS = $(foreach level,$(FLOW_LEVELS),$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level).spef)

# clock arrival at the registers of each level and corner
CLOCK := $(FLOW_BUILD)/clock_report
# slew limit (ps) at every SRAM clock pin, at each corner
CLOCK_SRAM_SLEW_LIMIT ?= 80
clock_command = CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_LIBERTY="$(call level_liberty,$(1),$(2))" \
	CLOCK_DATABASE=$(FLOW_BUILD)/$(1)/final/final.odb CLOCK_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	CLOCK_SDC=$(FLOW_CONSTRAINTS)/$(1).func.sdc CLOCK_REPORT=$(3)/$(1)_$(2).txt \
	$(if $(CLOCK_SKEW_LIMIT),CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)) \
	CLOCK_SRAM_SLEW_LIMIT=$(or $(4),$(CLOCK_SRAM_SLEW_LIMIT)) $(PNR) scripts/clock_report.tcl

# Static drop of the top grid with each partition's current spread along its
# supply straps, in pieces of the partition's M5 strap pitch, against the
# top's share of the drop; a second session keeps the straps whole, as the
# sign-off command models a hardened block, for comparison only. The powers
# are those of the last sign-off runs of both levels.
IR := $(FLOW_BUILD)/ir_spread
IR_SEGMENT := $(shell sed -n 's/^set m5_strap .*pitch \([0-9.]*\).*/\1/p' flow/settings/$(PART).tcl)
IR_LIMIT ?= $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/$(TOP).limits.toml)
IR_VOLTS := 0.70
ir_command = IR_DEF=$(FLOW_BUILD)/$(TOP)/final/final.def IR_LEFS="$(CELL_LEFS)" \
	IR_BLOCK_LEF=$(PART_VIEWS)/$(PART).lef IR_BLOCK_REPORT=$(FLOW_BUILD)/signoff/$(PART)/report.json \
	IR_POWER=$(FLOW_BUILD)/signoff/$(TOP)/power/instances.tsv \
	IR_VSRC_VDD=$(FLOW_BUILD)/$(TOP)/pdn/bumps_VDD.vsrc IR_VSRC_VSS=$(FLOW_BUILD)/$(TOP)/pdn/bumps_VSS.vsrc \
	IR_SEGMENT=$(1) IR_LIMIT=$(2) IR_VOLTS=$(IR_VOLTS) IR_OUT=$(3) $(PNR) scripts/ir_spread.tcl

.PHONY: final-part final-top gds-part gds-top handoff handoff-sdc-check handoff-sdc-check-bad flat-timing \
	flat-timing-bad clock-report clock-report-bad clock-report-slew-bad ir-spread ir-spread-bad cell-breakdown \
	cell-breakdown-bad signoff

final-part: $(FLOW_BUILD)/$(PART)/final/final.odb
final-top: $(FLOW_BUILD)/$(TOP)/final/final.odb
gds-part: $(FLOW_BUILD)/$(PART)/final/final.gds
gds-top: $(FLOW_BUILD)/$(TOP)/final/final.gds
handoff: $(foreach level,$(FLOW_LEVELS),$(call handoff_files,$(level)) $(HANDOFF)/$(level)/SHA256SUMS)

# each case runs even after one has failed, and prints its verdict
handoff-sdc-check: $(foreach level,$(FLOW_LEVELS),$(call handoff_files,$(level)))
	@mkdir -p $(HANDOFF_CHECK); failed=0; \
	$(foreach level,$(FLOW_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call handoff_case,$(level),$(mode),$(corner),$(HANDOFF_CHECK),$(call handoff_sdc,$(level),$(mode),$(corner)))\
		|| failed=1;))) \
	test $$failed -eq 0

# The check must fail where the first reference pin of the partition's
# functional file at SS is moved to the clock's own port.
handoff-sdc-check-bad: $(call handoff_sdc,$(PART),func,ss)
	@mkdir -p $(HANDOFF_CHECK)/bad
	@sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_ports core_clk]/' $< \
		> $(HANDOFF_CHECK)/bad/$(PART).func.ss.sdc
	@test $$(grep -c -- '-reference_pin \[get_ports core_clk\]' $(HANDOFF_CHECK)/bad/$(PART).func.ss.sdc) -eq 1
	@$(call handoff_case,$(PART),func,ss,$(HANDOFF_CHECK)/bad,$(HANDOFF_CHECK)/bad/$(PART).func.ss.sdc) \
		> $(HANDOFF_CHECK)/bad/log.txt 2>&1; test $$? -eq 1 \
		&& grep -q '^handoff-sdc: $(PART) func ss FAIL port bc_.* input setup' $(HANDOFF_CHECK)/bad/log.txt \
		&& echo "the hand-off constraints check fails with one reference pin moved to the clock port as it must"

# each session runs even after one has failed, and prints its verdict
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT); failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		$(call flat_command,$(mode),$(corner),$(FLAT)) > $(FLAT)/$(mode)_$(corner).log 2>&1 || failed=1; \
		grep '^flat:' $(FLAT)/$(mode)_$(corner).log || tail -n 5 $(FLAT)/$(mode)_$(corner).log;)) \
	test $$failed -eq 0

# the check must fail where the slack that passes is raised past the design's
flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT)/bad
	@FLAT_SLACK_LIMIT=1000 $(call flat_command,func,ss,$(FLAT)/bad) > $(FLAT)/bad/log.txt 2>&1; test $$? -eq 1 \
		&& grep -q '^flat: func ss .*FAIL' $(FLAT)/bad/log.txt \
		&& echo "flat timing fails at a slack limit of 1000 ps as it must"

clock-report: $(foreach level,$(FLOW_LEVELS),$(HANDOFF)/$(level)/$(level).spef)
	@mkdir -p $(CLOCK); failed=0; \
	$(foreach level,$(FLOW_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call clock_command,$(level),$(corner),$(CLOCK)) > $(CLOCK)/$(level)_$(corner).log 2>&1 || failed=1; \
		grep '^clock:' $(CLOCK)/$(level)_$(corner).log || tail -n 5 $(CLOCK)/$(level)_$(corner).log;)) \
	test $$failed -eq 0

# the check must fail where the skew limit is cut to 1 ps
clock-report-bad: $(HANDOFF)/$(PART)/$(PART).spef
	@mkdir -p $(CLOCK)/bad
	@CLOCK_SKEW_LIMIT=1 $(call clock_command,$(PART),ss,$(CLOCK)/bad) > $(CLOCK)/bad/log.txt 2>&1; test $$? -eq 1 \
		&& grep -q '^clock: .*FAIL' $(CLOCK)/bad/log.txt \
		&& echo "the clock report fails at a skew limit of 1 ps as it must"

# the check must fail where the SRAM clock slew limit is cut to 1 ps, with
# the skew limits met
clock-report-slew-bad: $(HANDOFF)/$(PART)/$(PART).spef
	@mkdir -p $(CLOCK)/slew_bad
	@$(call clock_command,$(PART),ss,$(CLOCK)/slew_bad,1) > $(CLOCK)/slew_bad/log.txt 2>&1; \
		test $$? -eq 1 && grep -q '^clock: .* SRAM clock pin .*FAIL' $(CLOCK)/slew_bad/log.txt \
		&& ! grep -q '^clock: .*tree skew.*FAIL' $(CLOCK)/slew_bad/log.txt \
		&& echo "the clock report fails at an SRAM clock slew limit of 1 ps as it must"

ir-spread: $(FLOW_BUILD)/$(TOP)/final/final.def
	@mkdir -p $(IR)/spread $(IR)/whole
	@$(call ir_command,0,$(IR_LIMIT),$(IR)/whole) > $(IR)/whole/log.txt 2>&1; \
		grep '^ir:' $(IR)/whole/log.txt | sed 's/^ir:/ir (straps whole, not judged):/' || tail -n 5 $(IR)/whole/log.txt
	@$(call ir_command,$(IR_SEGMENT),$(IR_LIMIT),$(IR)/spread) > $(IR)/spread/log.txt 2>&1; status=$$?; \
		grep '^ir:' $(IR)/spread/log.txt || tail -n 5 $(IR)/spread/log.txt; exit $$status

# the check must fail where the limit is cut to 0.01% of the supply
ir-spread-bad: $(FLOW_BUILD)/$(TOP)/final/final.def
	@mkdir -p $(IR)/bad
	@$(call ir_command,$(IR_SEGMENT),0.01,$(IR)/bad) > $(IR)/bad/log.txt 2>&1; test $$? -eq 1 \
		&& grep -q '^ir: VDD .*FAIL' $(IR)/bad/log.txt \
		&& echo "the spread drop check fails at a limit of 0.01% as it must"

# placed cells of each level by kind, from its netlist and stage DEFs in flow order
BREAKDOWN := $(FLOW_BUILD)/cell_breakdown
BREAKDOWN_STAGES := floorplan scan pdn place cts groute route eco final
breakdown_command = $(PYTHON) scripts/cell_breakdown.py $(FLOW_BUILD)/$(1)/synth/synth.v \
	$(foreach stage,$(BREAKDOWN_STAGES),$(FLOW_BUILD)/$(1)/$(stage)/$(stage).def)

cell-breakdown: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/final/final.def)
	@mkdir -p $(BREAKDOWN); failed=0; \
	$(foreach level,$(FLOW_LEVELS),$(call breakdown_command,$(level)) --rst > $(BREAKDOWN)/$(level).txt 2>&1 || failed=1; \
		tail -n 2 $(BREAKDOWN)/$(level).txt;) \
	test $$failed -eq 0

# the count must stop at a cell that no rule places
cell-breakdown-bad:
	@mkdir -p $(BREAKDOWN)
	@case=tests/cases/cell_breakdown_bad; $(PYTHON) scripts/cell_breakdown.py $$case/synth.v $$case/floorplan.def \
		$$case/place.def $$case/final.def > $(BREAKDOWN)/bad.txt 2>&1; test $$? -eq 1 \
		&& grep -q 'unclassified: stray_buffer_0' $(BREAKDOWN)/bad.txt \
		&& grep -q 'unclassified: spare_1 (BUFx4' $(BREAKDOWN)/bad.txt \
		&& ! grep -q 'unclassified: spare_0' $(BREAKDOWN)/bad.txt \
		&& echo "the cell count stops at the stray buffer and at the spare name on a buffer as it must"

# Every level from the checkout to GDS, the sign-off command on each level
# whole, the partition first, then the project's own checks. One whole run
# takes most of the machine's memory, so nothing runs beside it. Each step
# runs even when one before it failed, and the target fails at the end.
.NOTPARALLEL: signoff
signoff: eco-part eco-top $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/final/final.gds) handoff
	@failed=""; \
	for level in $(FLOW_LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	for check in check-part check-top flow-slack flow-slack-bad handoff-sdc-check handoff-sdc-check-bad flat-timing flat-timing-bad clock-report \
			clock-report-bad clock-report-slew-bad ir-spread ir-spread-bad audit equiv scan-flush reset-xcheck \
			credit-loop cell-breakdown cell-breakdown-bad hold-trace hold-trace-bad cell-breakdown-holds \
			cell-breakdown-holds-bad power-split power-split-bad; do \
		$(SUBMAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

include flow/trace.mk
