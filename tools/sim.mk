SIM_THREADS := 4
SIM_SEED := 1
CHECKS := $(BUILD)/checks

# The benches carry no timescale, and without one their delays round to 0.
SIM_FLAGS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --seed $(SIM_SEED)
SIM_NETLIST_FLAGS := -nospecify

SIM_MODELS := $(sort $(wildcard rtl/models/*.v))
SIM_PART_RTL = $(PART_RTL) $(SIM_MODELS)
SIM_TOP_RTL = $(sort $(PART_RTL) $(TOP_RTL)) $(SIM_MODELS)

# kit cell models: the platform's RVT files, with LVT and SLVT copies made from them
SIM_CELL_MODELS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SIM_CELL_COPIES := $(CHECKS)/cells
SIM_CELLS = $(SIM_CELL_MODELS) $(SIM_CELL_COPIES)/*.v rtl/models/fakeram7_64x256.v

$(SIM_CELL_COPIES)/inputs.stamp: STAMP_COMMAND = $(PYTHON) scripts/cell_models.py --out $(SIM_CELL_COPIES)
$(SIM_CELL_COPIES)/inputs.stamp: STAMP_INPUTS = scripts/cell_models.py $(SIM_CELL_MODELS)
$(SIM_CELL_COPIES)/cells.txt: $(SIM_CELL_COPIES)/inputs.stamp
	@test -n "$(SIM_CELL_MODELS)" || { echo "sim: no cell models in $(PLATFORM)/verilog/stdcell"; exit 1; }
	@$(PYTHON) scripts/cell_models.py --out $(SIM_CELL_COPIES) $(SIM_CELL_MODELS) > $@

# bench $(1) on sources and words $(2) into log $(3), showing lines that match $(4)
sim_run = mkdir -p $(dir $(3)) && \
	/usr/bin/time -f %e -o $(3).seconds $(SIM) sim $(SIM_FLAGS) --top $(1) $(2) > $(3) 2>&1; \
	status=$$?; grep -E '$(4)' $(3); \
	echo "sim: $(patsubst $(CHECKS)/%.log,%,$(3)), exit $$status after $$(tail -n 1 $(3).seconds) s, $$(grep -x 'BENCH PASS\|BENCH FAIL' $(3) || echo 'no result')"

# Only a BENCH PASS line passes. A bad input must end in BENCH FAIL with
# the message $(5), so that a run that never started is not taken for a catch.
sim_pass = $(call sim_run,$(1),$(2),$(3),$(4)); grep -qx 'BENCH PASS' $(3)
sim_fail = $(call sim_run,$(1),$(2),$(3),$(4)); grep -qx 'BENCH FAIL' $(3) && grep -q '$(5)' $(3) \
	&& echo "sim: $(patsubst $(CHECKS)/%.log,%,$(3)) fails as it must" \
	|| { echo "sim: $(patsubst $(CHECKS)/%.log,%,$(3)) was not caught"; exit 1; }

.PHONY: credit-loop credit-loop-rtl credit-loop-bad \
	reset-xcheck reset-xcheck-part reset-xcheck-top reset-xcheck-part-rtl reset-xcheck-part-synth \
	reset-xcheck-top-rtl reset-xcheck-top-synth reset-xcheck-bad \
	scan-flush scan-flush-part scan-flush-top scan-flush-bad

# credit loop
CREDIT_LINES := ^link |^ERROR

credit-loop:
	@$(MAKE) --no-print-directory -k credit-loop-rtl credit-loop-bad

credit-loop-rtl:
	@$(call sim_pass,credit_loop_tb,$(SIM_TOP_RTL) tests/credit_loop_tb.sv,$(CHECKS)/credit/rtl.log,$(CREDIT_LINES))

# a limit below the measured five cycles must fail
credit-loop-bad:
	@$(call sim_fail,credit_loop_tb,$(SIM_TOP_RTL) tests/credit_loop_tb.sv +loop_limit=3,$(CHECKS)/credit/limit3.log,$(CREDIT_LINES),credit loop is 5 cycles)

# four-state reset
RESET_LINES := wrong in|watched|^ERROR

reset-xcheck:
	@$(MAKE) --no-print-directory -k reset-xcheck-part reset-xcheck-top reset-xcheck-bad

reset-xcheck-part: reset-xcheck-part-rtl reset-xcheck-part-synth
reset-xcheck-top: reset-xcheck-top-rtl reset-xcheck-top-synth

reset-xcheck-part-rtl:
	@$(call sim_pass,reset_xcheck_part_tb,$(SIM_PART_RTL) tests/reset_xcheck_part_tb.sv,$(CHECKS)/reset/lbr_partition_rtl.log,$(RESET_LINES))

reset-xcheck-part-synth: $(SIM_CELL_COPIES)/cells.txt
	@test -f $(BUILD)/lbr_partition/synth/synth.v || { echo "sim: lbr_partition has no synthesized netlist"; exit 1; }
	@$(call sim_pass,reset_xcheck_part_tb,$(SIM_NETLIST_FLAGS) $(BUILD)/lbr_partition/synth/synth.v $(SIM_CELLS) \
		tests/reset_xcheck_part_tb.sv,$(CHECKS)/reset/lbr_partition_synth.log,$(RESET_LINES))

reset-xcheck-top-rtl:
	@$(call sim_pass,reset_xcheck_tb,$(SIM_TOP_RTL) tests/reset_xcheck_tb.sv,$(CHECKS)/reset/nyeri_lbr_rtl.log,$(RESET_LINES))

# the top's netlist with the partition's netlist in each of its four places
reset-xcheck-top-synth: $(SIM_CELL_COPIES)/cells.txt
	@test -f $(BUILD)/nyeri_lbr/synth/synth.v -a -f $(BUILD)/lbr_partition/synth/synth.v \
		|| { echo "sim: a level has no synthesized netlist"; exit 1; }
	@$(call sim_pass,reset_xcheck_tb,$(SIM_NETLIST_FLAGS) $(BUILD)/nyeri_lbr/synth/synth.v $(BUILD)/lbr_partition/synth/synth.v \
		$(SIM_CELLS) tests/reset_xcheck_tb.sv,$(CHECKS)/reset/nyeri_lbr_synth.log,$(RESET_LINES))

# RTL copy with the setup port's valid register unreset
RESET_FAULT := tests/faults/set_valid_no_reset.patch
RESET_FAULT_RTL = $(CHECKS)/reset/fault
RESET_FAULT_PART = $(addprefix $(RESET_FAULT_RTL)/,$(SIM_PART_RTL))
RESET_FAULT_TOP = $(addprefix $(RESET_FAULT_RTL)/,$(SIM_TOP_RTL))

reset-xcheck-bad:
	@rm -rf $(RESET_FAULT_RTL) && mkdir -p $(RESET_FAULT_RTL) && cp -r rtl $(RESET_FAULT_RTL)/rtl \
		&& patch -s -d $(RESET_FAULT_RTL) -p1 < $(RESET_FAULT)
	@$(call sim_fail,reset_xcheck_part_tb,$(RESET_FAULT_PART) tests/reset_xcheck_part_tb.sv,$(CHECKS)/reset/lbr_partition_fault.log,$(RESET_LINES),set_valid is x)
	@$(call sim_fail,reset_xcheck_tb,$(RESET_FAULT_TOP) tests/reset_xcheck_tb.sv,$(CHECKS)/reset/nyeri_lbr_fault.log,$(RESET_LINES),set0_valid is x)

# scan shift through every chain of the latest stitched layout
SCAN_STAGES := cts groute route eco final
SCAN_LINES := ^chain |^ERROR
scan_database = $(lastword $(wildcard $(foreach stage,$(SCAN_STAGES),$(BUILD)/$(1)/$(stage)/$(stage).odb)))

# layout netlist of level $(1) into folder $(2), then its chains $(3) traced
scan_netlist = $(if $(call scan_database,$(1)),,echo "sim: $(1) has no stitched layout database"; exit 1;) \
	rm -f $(2)/chains.txt $(2)/members.txt && mkdir -p $(2) && echo "sim: $(1) from $(call scan_database,$(1))" && \
	EQUIV_DATABASE=$(call scan_database,$(1)) EQUIV_LAYOUT=$(2)/layout.v EQUIV_NETLIST=$(2)/layout_tied.v \
		$(PNR) tools/equiv_netlist.tcl > $(2)/netlist.log 2>&1 || { tail -n 20 $(2)/netlist.log; exit 1; }; \
	$(PYTHON) scripts/scan_chains.py $(2)/layout.v --chains $(3) --out $(2)/chains.txt --members $(2)/members.txt

SCAN_PART = $(CHECKS)/scan/lbr_partition
SCAN_TOP = $(CHECKS)/scan/nyeri_lbr
SCAN_TOP_WORDS = +define+SCAN_TOP tests/lbr_partition_shell.v

scan-flush:
	@$(MAKE) --no-print-directory -k scan-flush-part scan-flush-top scan-flush-bad scan-chains-bad

scan-flush-part: $(SIM_CELL_COPIES)/cells.txt
	@$(call scan_netlist,lbr_partition,$(SCAN_PART),0-7)
	@$(call sim_pass,scan_flush_tb,$(SIM_NETLIST_FLAGS) $(SCAN_PART)/layout.v $(SIM_CELLS) tests/scan_flush_tb.sv \
		+chains=$(SCAN_PART)/chains.txt,$(SCAN_PART)/flush.log,$(SCAN_LINES))

# the partitions are black boxes here, and their chains are checked on their own netlist
scan-flush-top: $(SIM_CELL_COPIES)/cells.txt
	@$(call scan_netlist,nyeri_lbr,$(SCAN_TOP),0-3 --block lbr_partition --block-offset 4)
	@$(call sim_pass,scan_flush_tb,$(SIM_NETLIST_FLAGS) $(SCAN_TOP_WORDS) $(SCAN_TOP)/layout.v $(SIM_CELLS) \
		tests/scan_flush_tb.sv +chains=$(SCAN_TOP)/chains.txt,$(SCAN_TOP)/flush.log,$(SCAN_LINES))

# copies with one scan input cut and two swapped, checked against the chains of the intact netlist
scan-flush-bad: $(SIM_CELL_COPIES)/cells.txt
	@test -f $(SCAN_PART)/members.txt -a -f $(SCAN_TOP)/members.txt \
		|| { echo "sim: run scan-flush-part and scan-flush-top first"; exit 1; }
	@$(PYTHON) scripts/break_scan.py $(SCAN_PART)/layout.v $(SCAN_PART)/members.txt $(SCAN_PART)/cut.v --mode cut --chain 1
	@$(call sim_fail,scan_flush_tb,$(SIM_NETLIST_FLAGS) $(SCAN_PART)/cut.v $(SIM_CELLS) tests/scan_flush_tb.sv \
		+chains=$(SCAN_PART)/chains.txt,$(SCAN_PART)/cut.log,$(SCAN_LINES),chain 1: bit 0 of the pattern came out x)
	@$(PYTHON) scripts/break_scan.py $(SCAN_PART)/layout.v $(SCAN_PART)/members.txt $(SCAN_PART)/swap.v --mode swap --chain 5
	@$(call sim_fail,scan_flush_tb,$(SIM_NETLIST_FLAGS) $(SCAN_PART)/swap.v $(SIM_CELLS) tests/scan_flush_tb.sv \
		+chains=$(SCAN_PART)/chains.txt,$(SCAN_PART)/swap.log,$(SCAN_LINES),ERROR chain 5:)
	@$(PYTHON) scripts/break_scan.py $(SCAN_TOP)/layout.v $(SCAN_TOP)/members.txt $(SCAN_TOP)/cut.v --mode cut --chain 3
	@$(call sim_fail,scan_flush_tb,$(SIM_NETLIST_FLAGS) $(SCAN_TOP_WORDS) $(SCAN_TOP)/cut.v $(SIM_CELLS) tests/scan_flush_tb.sv \
		+chains=$(SCAN_TOP)/chains.txt,$(SCAN_TOP)/cut.log,$(SCAN_LINES),chain 3: bit 0 of the pattern came out x)
