SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -threads 4 -exit
OPENROAD := openroad
SIM := poppy
EQUIV := eqcheck

# synthesis of level $(1) into folder $(2) from sources $(3), with words $(4) such as -G LANES=2
# (SYNTH_SLVT=1 adds the SLVT combinational libraries)
synth_command = $(if $(SYNTH_SLVT),SYNTH_SLVT=$(SYNTH_SLVT) )$(SYNTH) tools/synth.tcl $(1) $(2) $(KIT) $(4) $(3)
synthesize = mkdir -p $(2) && TMPDIR=/tmp $(call synth_command,$(1),$(2),$(3),$(4)) > $(2)/log.txt 2>&1 \
	|| { tail -n 30 $(2)/log.txt; exit 1; }
SYNTH_INPUTS = tools/synth.tcl $(KIT)/dont_use.txt /opt/signoff/sdc.tcl

# LANES=n on the make command line overrides the partition's default
PART_WORDS = $(if $(LANES),-G LANES=$(LANES))

$(BUILD)/lbr_partition/synth/inputs.stamp: STAMP_COMMAND = $(call synth_command,lbr_partition,$(BUILD)/lbr_partition/synth,$(PART_RTL),$(PART_WORDS))
$(BUILD)/lbr_partition/synth/inputs.stamp: STAMP_INPUTS = $(SYNTH_INPUTS) constraints/lbr_partition.func.sdc $(PART_RTL)
$(BUILD)/lbr_partition/synth/inputs.stamp: $(KIT)/dont_use.txt
$(BUILD)/lbr_partition/synth/synth.v: $(BUILD)/lbr_partition/synth/inputs.stamp
	$(call synthesize,lbr_partition,$(@D),$(PART_RTL),$(PART_WORDS))

$(BUILD)/nyeri_lbr/synth/inputs.stamp: STAMP_COMMAND = $(call synth_command,nyeri_lbr,$(BUILD)/nyeri_lbr/synth,$(TOP_RTL))
$(BUILD)/nyeri_lbr/synth/inputs.stamp: STAMP_INPUTS = $(SYNTH_INPUTS) constraints/nyeri_lbr.func.sdc $(TOP_RTL)
$(BUILD)/nyeri_lbr/synth/inputs.stamp: $(KIT)/dont_use.txt
$(BUILD)/nyeri_lbr/synth/synth.v: $(BUILD)/nyeri_lbr/synth/inputs.stamp
	$(call synthesize,nyeri_lbr,$(@D),$(TOP_RTL))

# partition at each number of vertex lanes
lanes_of = $(patsubst lanes%,%,$(notdir $(1)))
$(BUILD)/size/lanes%/inputs.stamp: STAMP_COMMAND = $(call synth_command,lbr_partition,$(@D),$(PART_RTL),-G LANES=$(call lanes_of,$(@D)))
$(BUILD)/size/lanes%/inputs.stamp: STAMP_INPUTS = $(SYNTH_INPUTS) constraints/lbr_partition.func.sdc $(PART_RTL)
$(BUILD)/size/lanes%/inputs.stamp: $(KIT)/dont_use.txt
$(BUILD)/size/lanes%/synth.v: $(BUILD)/size/lanes%/inputs.stamp
	$(call synthesize,lbr_partition,$(@D),$(PART_RTL),-G LANES=$*)

# The slack is that of the closing estimate (FLOW-040), which counts the
# buffers left to layout. The timing reports take those nets unbuffered.
$(BUILD)/size/table.txt: $(foreach lanes,$(SIZES),$(BUILD)/size/lanes$(lanes)/synth.v)
	@{ printf '%-6s %8s %10s %14s %15s %9s\n' lanes cells registers cell_area_um2 with_srams_um2 slack_ps; \
	for lanes in $(SIZES); do \
		folder=$(BUILD)/size/lanes$$lanes; \
		printf '%-6s %8s %10s %14.1f %15.1f %9s\n' $$lanes \
			$$(awk '$$1 == "cells" || $$1 == "registers" {print $$2}' $$folder/results.txt) \
			$$(awk '$$3 == "fakeram7_64x256" {macros = $$2} $$1 == "area" {print $$2 - macros, $$2}' $$folder/cells.txt $$folder/results.txt) \
			$$(sed -n 's/.*FLOW-040.* met with \([0-9.]*\) ps.*/\1/p; s/.*FLOW-040.* missed by \([0-9.]*\) ps.*/-\1/p' $$folder/log.txt); \
	done; } > $@
	@cat $@

include tools/equiv.mk
include tools/sim.mk
