FLOW_BUILD ?= $(or $(BUILD),build)
FLOW_KIT ?= $(or $(KIT),$(FLOW_BUILD)/kit)
FLOW_CONSTRAINTS ?= constraints
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 4
FLOW_HOOKS ?= tools/hooks
OPENROAD ?= openroad
PYTHON ?= python3

PART := lbr_partition
TOP := nyeri_lbr
FLOW_LEVELS := $(PART) $(TOP)
PART_VIEWS := $(FLOW_BUILD)/$(PART)/views
# the top is built on views of the partition's routed layout, timed on its
# extracted wires
PART_VIEW_STAGE ?= eco

# environment of every layout step; $(1) is the level
flow_env = FLOW_LEVEL=$(1) \
	FLOW_PLATFORM=$(FLOW_PLATFORM) \
	FLOW_SETTINGS=flow/settings/$(1).tcl \
	FLOW_KIT=$(FLOW_KIT) \
	FLOW_SDC=$(FLOW_CONSTRAINTS)/$(1).func.sdc \
	FLOW_SHIFT_SDC=$(FLOW_CONSTRAINTS)/$(1).shift.sdc \
	FLOW_NETLIST=$(FLOW_BUILD)/$(1)/synth/synth.v \
	FLOW_PARTITION_VIEWS=$(PART_VIEWS) \
	FLOW_HOOKS=$(FLOW_HOOKS) \
	FLOW_THREADS=$(FLOW_THREADS)

# one step: script, level, input database (or none), output folder, further environment
step_env = $(call flow_env,$(2)) $(if $(3),FLOW_INPUT=$(3)) FLOW_OUTPUT=$(4) $(5)
step_command = $(call step_env,$(1),$(2),$(3),$(4),$(5)) $(PNR) flow/$(1).tcl
run_step = mkdir -p $(4) && \
	$(call step_env,$(1),$(2),$(3),$(4),$(5)) /usr/bin/time -f %e -o $(4)/seconds $(PNR) flow/$(1).tcl > $(4)/log.txt 2>&1 \
	|| { tail -n 30 $(4)/log.txt; exit 1; }

# Each stage has a stamp of its command and of the content of its inputs
# (the root Makefile's %/inputs.stamp rule), and is redone only when that
# changes. The level of a stamp is the name of the folder above its stage.
stamp_level = $(notdir $(abspath $(dir $@)/..))
stamps_of = $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/$(1)/inputs.stamp)
level_inputs = flow/common.tcl flow/settings/$(1).tcl flow/settings/die.tcl $(FLOW_CONSTRAINTS)/$(1).func.sdc \
	$(FLOW_CONSTRAINTS)/$(1).shift.sdc /opt/signoff/sdc.tcl \
	$(FLOW_KIT)/dont_use.txt $(wildcard $(FLOW_HOOKS)/*.tcl) $(if $(filter $(TOP),$(1)),$(PART_VIEW_FILES))
PART_VIEW_FILES := $(PART_VIEWS)/$(PART).lef $(PART_VIEWS)/$(PART)_ss.lib $(PART_VIEWS)/$(PART)_ff.lib \
	$(PART_VIEWS)/power.json $(PART_VIEWS)/clock.txt

# stages after the clock tree time it from their start
tree_env = $(if $(filter groute route eco,$(1)),FLOW_CLOCK_TREE=1)

# scripts that a stage sources beside its own
stage_scripts_place := flow/scan_stitch.tcl flow/scan_enable_tree.tcl
stage_scripts_cts := flow/spares.tcl
stage_scripts_eco := flow/spares.tcl
# the top's own clock plan, read by its clock tree, global route and ECO stages
top_scripts_cts := flow/top_clock.tcl
top_scripts_groute := flow/top_clock.tcl
top_scripts_eco := flow/top_clock.tcl

# stage: name, stage before it (none for the floorplan), script
define layout_stage
$(call stamps_of,$(1)): $(FLOW_BUILD)/%/$(1)/inputs.stamp: $(if $(2),$(FLOW_BUILD)/%/$(2)/$(2).odb,$(FLOW_BUILD)/%/synth/synth.v) \
	$(FLOW_KIT)/dont_use.txt
$(FLOW_BUILD)/$(TOP)/$(1)/inputs.stamp: $(PART_VIEW_FILES)
$(FLOW_BUILD)/%/$(1)/inputs.stamp: STAMP_COMMAND = $$(call step_command,$(3),$$(stamp_level),$(if $(2),$(FLOW_BUILD)/$$(stamp_level)/$(2)/$(2).odb),$$(@D),$(call tree_env,$(1)))
$(FLOW_BUILD)/%/$(1)/inputs.stamp: STAMP_INPUTS = flow/$(3).tcl $(stage_scripts_$(1)) $$(call level_inputs,$$(stamp_level)) \
	$$(if $$(filter $(TOP),$$(stamp_level)),$(top_scripts_$(1))) \
	$(if $(2),$(FLOW_BUILD)/$$(stamp_level)/$(2)/$(2).odb,$(FLOW_BUILD)/$$(stamp_level)/synth/synth.v)
$(FLOW_BUILD)/%/$(1)/$(1).odb: $(FLOW_BUILD)/%/$(1)/inputs.stamp
	$$(call run_step,$(3),$$*,$(if $(2),$(FLOW_BUILD)/$$*/$(2)/$(2).odb),$$(@D),$(call tree_env,$(1)))

$(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/$(1)/picture/inputs.stamp): \
	$(FLOW_BUILD)/%/$(1)/picture/inputs.stamp: $(FLOW_BUILD)/%/$(1)/$(1).odb
$(FLOW_BUILD)/%/$(1)/picture/inputs.stamp: STAMP_COMMAND = $$(call picture_command,$$(notdir $$(abspath $$(@D)/../..)),$(1))
$(FLOW_BUILD)/%/$(1)/picture/inputs.stamp: STAMP_INPUTS = flow/picture.tcl $$(dir $$(@D))$(1).def
$(FLOW_BUILD)/%/$(1)/picture/$(1).png: $(FLOW_BUILD)/%/$(1)/picture/inputs.stamp
	$$(call picture_command,$$*,$(1)) > $$(@D)/log.txt 2>&1 || { tail -n 30 $$(@D)/log.txt; exit 1; }
endef

# picture of a stage of a level, drawn from its DEF
picture_command = $(call flow_env,$(1)) FLOW_DEF=$(FLOW_BUILD)/$(1)/$(2)/$(2).def \
	FLOW_PICTURE=$(FLOW_BUILD)/$(1)/$(2)/picture/$(2).png QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl

$(eval $(call layout_stage,floorplan,,floorplan))
$(eval $(call layout_stage,scan,floorplan,scan_swap))
$(eval $(call layout_stage,pdn,scan,pdn))
$(eval $(call layout_stage,place,pdn,place))
$(eval $(call layout_stage,cts,place,cts))
$(eval $(call layout_stage,groute,cts,global_route))
$(eval $(call layout_stage,route,groute,route))
$(eval $(call layout_stage,eco,route,eco))

# Partition views for the top: abstract, power and a timing model of each
# corner, one corner a session so that each model keeps its own delays. The
# models are written from the constraints without their driving cells.
PART_VIEW_DB := $(FLOW_BUILD)/$(PART)/$(PART_VIEW_STAGE)/$(PART_VIEW_STAGE).odb
PART_VIEW_SDC := $(PART_VIEWS)/$(PART).views.sdc
PART_VIEW_SPEF := $(if $(filter eco,$(PART_VIEW_STAGE)),$(FLOW_BUILD)/$(PART)/eco/eco.spef)
view_env = FLOW_SDC=$(PART_VIEW_SDC) $(if $(filter cts groute route eco,$(PART_VIEW_STAGE)),FLOW_CLOCK_TREE=1) \
	$(if $(PART_VIEW_SPEF),FLOW_SPEF=$(PART_VIEW_SPEF)) FLOW_CORNERS=$(1)
view_command = $(call step_env,views,$(PART),$(PART_VIEW_DB),$(PART_VIEWS),$(call view_env,$(1))) $(PNR) flow/views.tcl
$(PART_VIEWS)/inputs.stamp: $(PART_VIEW_DB)
$(PART_VIEWS)/inputs.stamp: STAMP_COMMAND = $(foreach corner,ss tt ff,$(call view_command,$(corner)))
$(PART_VIEWS)/inputs.stamp: STAMP_INPUTS = flow/views.tcl flow/supply_pins.tcl $(call level_inputs,$(PART)) $(PART_VIEW_DB) $(PART_VIEW_SPEF)
$(PART_VIEW_FILES) &: $(PART_VIEWS)/inputs.stamp
	sed '/^set_driving_cell/d' $(FLOW_CONSTRAINTS)/$(PART).func.sdc > $(PART_VIEW_SDC)
	$(foreach corner,ss tt ff,$(call view_command,$(corner)) > $(PART_VIEWS)/views_$(corner).log 2>&1 \
		|| { tail -n 30 $(PART_VIEWS)/views_$(corner).log; exit 1; };)

# targets by level
.PHONY: floorplan-part floorplan-top scan-part scan-top pdn-part pdn-top place-part place-top cts-part cts-top \
	groute-part groute-top route-part route-top eco-part eco-top views-part check-part check-top check-floorplan-bad \
	scan-chains-bad

floorplan-part: $(FLOW_BUILD)/$(PART)/floorplan/floorplan.odb
floorplan-top: $(FLOW_BUILD)/$(TOP)/floorplan/floorplan.odb
scan-part: $(FLOW_BUILD)/$(PART)/scan/scan.odb
scan-top: $(FLOW_BUILD)/$(TOP)/scan/scan.odb
pdn-part: $(FLOW_BUILD)/$(PART)/pdn/pdn.odb
pdn-top: $(FLOW_BUILD)/$(TOP)/pdn/pdn.odb
place-part: $(FLOW_BUILD)/$(PART)/place/place.odb $(FLOW_BUILD)/$(PART)/place/picture/place.png
place-top: $(FLOW_BUILD)/$(TOP)/place/place.odb $(FLOW_BUILD)/$(TOP)/place/picture/place.png
cts-part: $(FLOW_BUILD)/$(PART)/cts/cts.odb $(FLOW_BUILD)/$(PART)/cts/picture/cts.png
cts-top: $(FLOW_BUILD)/$(TOP)/cts/cts.odb $(FLOW_BUILD)/$(TOP)/cts/picture/cts.png
groute-part: $(FLOW_BUILD)/$(PART)/groute/groute.odb
groute-top: $(FLOW_BUILD)/$(TOP)/groute/groute.odb
route-part: $(FLOW_BUILD)/$(PART)/route/route.odb
route-top: $(FLOW_BUILD)/$(TOP)/route/route.odb
eco-part: $(FLOW_BUILD)/$(PART)/eco/eco.odb
eco-top: $(FLOW_BUILD)/$(TOP)/eco/eco.odb
views-part: $(PART_VIEW_FILES)

FLOW_LEFS = $(addprefix --lef $(FLOW_PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)

# on the final layout, so that the spare cells placed after the clock tree
# are listed too
check-part: $(FLOW_BUILD)/$(PART)/final/final.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings/$(PART).tcl $(FLOW_LEFS) \
		$(FLOW_BUILD)/$(PART)/final/final.def

check-top: $(FLOW_BUILD)/$(TOP)/final/final.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings/$(TOP).tcl $(FLOW_LEFS) \
		--lef $(PART_VIEWS)/$(PART).lef $(FLOW_BUILD)/$(TOP)/final/final.def

# the check must reject a layout that breaks its rules
check-floorplan-bad:
	mkdir -p $(FLOW_BUILD)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings/$(PART).tcl $(FLOW_LEFS) \
		tests/cases/floorplan_bad.def > $(FLOW_BUILD)/floorplan_bad.txt; test $$? -eq 1
	grep -q 'FAIL taps: far_from_tap' $(FLOW_BUILD)/floorplan_bad.txt
	grep -q 'FAIL keep-out: in_halo' $(FLOW_BUILD)/floorplan_bad.txt
	grep -q 'FAIL pins: set_valid' $(FLOW_BUILD)/floorplan_bad.txt
	grep -q 'FAIL macros: u_store.u_macro is turned' $(FLOW_BUILD)/floorplan_bad.txt
	grep -q 'FAIL layers: .* M7' $(FLOW_BUILD)/floorplan_bad.txt
	grep -q 'FAIL scan: u_land.valid_reg' $(FLOW_BUILD)/floorplan_bad.txt
	grep -q 'FAIL scan: spare_1 ' $(FLOW_BUILD)/floorplan_bad.txt
	grep -q '^scan: spare_0 .* outside the chains' $(FLOW_BUILD)/floorplan_bad.txt
	grep -q 'FAIL chains: scan_in.0. reaches no scan flop' $(FLOW_BUILD)/floorplan_bad.txt

# the chain tracer must list a tied spare flop and reject the other plain flops
scan-chains-bad:
	mkdir -p $(FLOW_BUILD)
	$(PYTHON) scripts/scan_chains.py tests/cases/scan_spares_bad.v --chains 0 > $(FLOW_BUILD)/scan_spares_bad.txt; test $$? -eq 1
	grep -q '^scan: spare_0 .* outside the chains, a spare cell' $(FLOW_BUILD)/scan_spares_bad.txt
	grep -q '^scan: spare_1 .* is a plain flop outside the chains' $(FLOW_BUILD)/scan_spares_bad.txt
	grep -q 'u_land.valid_reg.* is a plain flop outside the chains' $(FLOW_BUILD)/scan_spares_bad.txt

.PRECIOUS: $(FLOW_BUILD)/%.odb $(PART_VIEW_FILES)
