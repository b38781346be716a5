EQUIV_THREADS := 4
EQUIV_BUDGET := 900
EQUIV_LAYOUT_STAGES := floorplan scan pdn place cts groute route eco final
PART_CLOCKS := core_clk
TOP_CLOCKS := core_clk fab_clk

# The checker refuses a path through a link and inputs in its own folder, so
# each check runs in the real build folder with its inputs in in/ below it.
EQUIV_ROOT = $(shell mkdir -p $(BUILD)/equiv && cd $(BUILD)/equiv && pwd -P)

# slow-corner libraries as in synthesis, with the SLVT cells that layout may add
EQUIV_LIBRARY_DIR = $(PLATFORM)/lib/NLDM
EQUIV_LIBRARIES = $(foreach vt,RVT LVT SLVT,$(EQUIV_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
		$(foreach group,SIMPLE AO OA,$(EQUIV_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(foreach vt,RVT LVT,$(EQUIV_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(EQUIV_LIBRARY_DIR)/fakeram7_64x256.lib

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach item,$(1),'$(item)'))

# reference and hints in folder $(1): level $(2), sources $(3), words $(4)
equiv_inputs = test -f $(BUILD)/$(2)/synth/synth.v || { echo "equiv: $(2) has no synthesized netlist"; exit 1; }; \
	rm -rf $(1) && mkdir -p $(1)/in && cp -r $(BUILD)/$(2)/synth/stages $(1)/in/stages && \
	TMPDIR=/tmp $(SYNTH) ref --top $(2) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBRARIES)) $(4) \
		--findings $(1)/reference.findings -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 \
	|| { tail -n 20 $(1)/reference.log; exit 1; }

# database of the last layout stage that was built for level $(1): the final
# layout with its spares where make signoff builds it, else the ECO stage's
equiv_database = $(lastword $(wildcard $(foreach stage,$(EQUIV_LAYOUT_STAGES),$(BUILD)/$(1)/$(stage)/$(stage).odb)))

# layout netlist of level $(2) into folder $(1), with its copy for the check
equiv_layout = $(if $(call equiv_database,$(2)),,echo "equiv: $(2) has no layout database"; exit 1;) \
	EQUIV_DATABASE=$(call equiv_database,$(2)) EQUIV_LAYOUT=$(1)/layout.v EQUIV_NETLIST=$(1)/in/netlist.v \
		$(PNR) tools/equiv_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -n 20 $(1)/netlist.log; exit 1; }; \
	grep '^equiv:' $(1)/netlist.log

# check in folder $(1): top $(2), clocks $(3), held inputs $(4), exit code wanted $(5)
# With two clocks the control rule is turned off, since the checker otherwise
# gives no answer. Glitches and clock crossings are then not looked at.
# Only exit 0 passes, and exit 2 (no answer) fails like a difference.
equiv_check = sed -e "s|@TOP@|$(2)|" -e "s|@LIBRARIES@|$(call equiv_list,$(EQUIV_LIBRARIES))|" \
		-e "s|@CLOCKS@|$(call equiv_list,$(3))|" -e "s|@CONTROL_RULE@|$(if $(word 2,$(3)),off,on)|" \
		-e "s|@CONSTANTS@|$(4)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
		tools/equiv.yaml > $(1)/job.yaml && cd $(1) || exit 1; \
	/usr/bin/time -f %e -o seconds $(EQUIV) --config job.yaml > log.txt 2>&1; status=$$?; \
	echo "equiv: $(2) $(notdir $(1)), exit $$status after $$(tail -n 1 seconds) s"; \
	sed -n 's/.*Verdict: /equiv: /p' log.txt; test $$status -eq $(or $(5),0)

.PHONY: equiv equiv-part equiv-top equiv-part-synth equiv-part-layout equiv-top-synth equiv-top-layout equiv-bad

# one check at a time, since each takes four threads
.NOTPARALLEL: equiv equiv-part equiv-top

equiv: equiv-part equiv-top equiv-bad
equiv-part: equiv-part-synth equiv-part-layout
equiv-top: equiv-top-synth equiv-top-layout

# partition
equiv-part-synth: folder = $(EQUIV_ROOT)/lbr_partition/synth
equiv-part-synth:
	@$(call equiv_inputs,$(folder),lbr_partition,$(PART_RTL),$(PART_WORDS))
	@cp $(BUILD)/lbr_partition/synth/synth.v $(folder)/in/netlist.v
	@$(call equiv_check,$(folder),lbr_partition,$(PART_CLOCKS))

equiv-part-layout: folder = $(EQUIV_ROOT)/lbr_partition/layout
equiv-part-layout:
	@$(call equiv_inputs,$(folder),lbr_partition,$(PART_RTL),$(PART_WORDS) --remove-port scan_out)
	@$(call equiv_layout,$(folder),lbr_partition)
	@$(call equiv_check,$(folder),lbr_partition,$(PART_CLOCKS),scan_en: 0)

# top, with the partition compared at its pins
equiv-top-synth: folder = $(EQUIV_ROOT)/nyeri_lbr/synth
equiv-top-synth:
	@$(call equiv_inputs,$(folder),nyeri_lbr,$(TOP_RTL),--blackbox lbr_partition)
	@cp $(BUILD)/nyeri_lbr/synth/synth.v $(folder)/in/netlist.v
	@$(call equiv_check,$(folder),nyeri_lbr,$(TOP_CLOCKS))

equiv-top-layout: folder = $(EQUIV_ROOT)/nyeri_lbr/layout
equiv-top-layout:
	@$(call equiv_inputs,$(folder),nyeri_lbr,$(TOP_RTL),--blackbox lbr_partition --remove-port scan_out)
	@$(call equiv_layout,$(folder),nyeri_lbr)
	@$(call equiv_check,$(folder),nyeri_lbr,$(TOP_CLOCKS),scan_en: 0)

# The check must find one flipped gate in the top's netlist. In the
# partition's, the search for a relation between the registers ran out of
# its budget at 744 s on a loaded machine and ended undecided.
equiv-bad: folder = $(EQUIV_ROOT)/nyeri_lbr/bad
equiv-bad:
	@$(call equiv_inputs,$(folder),nyeri_lbr,$(TOP_RTL),--blackbox lbr_partition)
	@$(PYTHON) scripts/flip_gate.py $(BUILD)/nyeri_lbr/synth/synth.v $(folder)/in/netlist.v
	@$(call equiv_check,$(folder),nyeri_lbr,$(TOP_CLOCKS),,1) && echo "equiv: the flipped gate is found as it must be"
