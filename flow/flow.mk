FLOW_BUILD ?= $(or $(BUILD),build)
FLOW_KIT ?= $(or $(KIT),$(FLOW_BUILD)/kit)
FLOW_CONSTRAINTS ?= constraints
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 4
OPENROAD ?= openroad
PYTHON ?= python3

PART := lbr_partition
TOP := nyeri_lbr
PART_VIEWS := $(FLOW_BUILD)/$(PART)/place

# environment of every layout step; $(1) is the level
flow_env = FLOW_LEVEL=$(1) \
	FLOW_PLATFORM=$(FLOW_PLATFORM) \
	FLOW_SETTINGS=flow/settings/$(1).tcl \
	FLOW_KIT=$(FLOW_KIT) \
	FLOW_SDC=$(FLOW_CONSTRAINTS)/$(1).func.sdc \
	FLOW_NETLIST=$(FLOW_BUILD)/$(1)/synth/synth.v \
	FLOW_PARTITION_VIEWS=$(PART_VIEWS) \
	FLOW_THREADS=$(FLOW_THREADS)

# one step: script, level, input database (or none), output folder
run_step = mkdir -p $(4) && \
	$(call flow_env,$(2)) $(if $(3),FLOW_INPUT=$(3)) FLOW_OUTPUT=$(4) \
	/usr/bin/time -f %e -o $(4)/seconds $(PNR) flow/$(1).tcl > $(4)/log.txt 2>&1 \
	|| { tail -n 30 $(4)/log.txt; exit 1; }

FLOW_COMMON := flow/common.tcl $(FLOW_KIT)/dont_use.txt

$(FLOW_BUILD)/%/floorplan/floorplan.odb: $(FLOW_BUILD)/%/synth/synth.v $(FLOW_CONSTRAINTS)/%.func.sdc flow/settings/%.tcl \
		flow/settings/$(TOP).tcl flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_step,floorplan,$*,,$(@D))

$(FLOW_BUILD)/%/scan/scan.odb: $(FLOW_BUILD)/%/floorplan/floorplan.odb flow/scan_swap.tcl
	$(call run_step,scan_swap,$*,$<,$(@D))

$(FLOW_BUILD)/%/pdn/pdn.odb: $(FLOW_BUILD)/%/scan/scan.odb flow/pdn.tcl
	$(call run_step,pdn,$*,$<,$(@D))

$(FLOW_BUILD)/%/place/place.odb: $(FLOW_BUILD)/%/pdn/pdn.odb flow/place.tcl
	$(call run_step,place,$*,$<,$(@D))

$(FLOW_BUILD)/%/place/place.png: $(FLOW_BUILD)/%/place/place.odb flow/picture.tcl
	$(call flow_env,$*) FLOW_DEF=$(@D)/place.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
		|| { tail -n 30 $(@D)/picture.log; exit 1; }

# partition views for the top, one corner a session
$(PART_VIEWS)/$(PART)_%.lib: $(PART_VIEWS)/place.odb flow/views.tcl
	$(call flow_env,$(PART)) FLOW_CORNERS=$* FLOW_INPUT=$< FLOW_OUTPUT=$(@D) \
		$(PNR) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
		|| { tail -n 30 $(@D)/views_$*.log; exit 1; }

$(FLOW_BUILD)/$(TOP)/floorplan/floorplan.odb: $(PART_VIEWS)/$(PART)_ss.lib $(PART_VIEWS)/$(PART)_ff.lib
$(FLOW_BUILD)/$(TOP)/place/place.odb: $(PART_VIEWS)/place.odb

# targets by level
.PHONY: floorplan-part floorplan-top scan-part scan-top pdn-part pdn-top place-part place-top check-part check-top \
	check-floorplan-bad

floorplan-part: $(FLOW_BUILD)/$(PART)/floorplan/floorplan.odb
floorplan-top: $(FLOW_BUILD)/$(TOP)/floorplan/floorplan.odb
scan-part: $(FLOW_BUILD)/$(PART)/scan/scan.odb
scan-top: $(FLOW_BUILD)/$(TOP)/scan/scan.odb
pdn-part: $(FLOW_BUILD)/$(PART)/pdn/pdn.odb
pdn-top: $(FLOW_BUILD)/$(TOP)/pdn/pdn.odb
place-part: $(FLOW_BUILD)/$(PART)/place/place.png $(PART_VIEWS)/$(PART)_ss.lib $(PART_VIEWS)/$(PART)_ff.lib
place-top: $(FLOW_BUILD)/$(TOP)/place/place.png

FLOW_LEFS = $(addprefix --lef $(FLOW_PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)

check-part: place-part
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings/$(PART).tcl $(FLOW_LEFS) \
		$(FLOW_BUILD)/$(PART)/place/place.def

check-top: place-top
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings/$(TOP).tcl $(FLOW_LEFS) \
		--lef $(PART_VIEWS)/$(PART).lef $(FLOW_BUILD)/$(TOP)/place/place.def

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

.PRECIOUS: $(FLOW_BUILD)/%/floorplan/floorplan.odb $(FLOW_BUILD)/%/scan/scan.odb \
	$(FLOW_BUILD)/%/pdn/pdn.odb $(FLOW_BUILD)/%/place/place.odb $(PART_VIEWS)/$(PART)_%.lib
