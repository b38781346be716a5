COVERAGE := $(CHECKS)/coverage
COVERAGE_DESIGN := design.json
COVERAGE_EXCLUSIONS := tests/coverage_exclusions.toml
COVERAGE_MODEL_DIR := $(COVERAGE)/model
COVERAGE_MODEL := $(COVERAGE_MODEL_DIR)/obj/bench

bench_runs = $(PYTHON) scripts/bench_runs.py $(COVERAGE_DESIGN)
coverage_report = $(PYTHON) scripts/coverage_report.py --design $(COVERAGE_DESIGN)

# The C++ is compiled unoptimized. That takes a quarter of the optimized build
# time, and with the slower runs the whole check still takes under half.
COVERAGE_CXX_FLAGS := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

# bench of the design with line and branch points, on the simulation models of the macros
coverage_build = $(COVERAGE_SIM) --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style \
	--timescale $(shell $(bench_runs) timescale) --top-module $(shell $(bench_runs) top) \
	-j $(SIM_THREADS) --build-jobs $(SIM_THREADS) -MAKEFLAGS "$(COVERAGE_CXX_FLAGS)" \
	-Mdir $(COVERAGE_MODEL_DIR)/obj -o bench $(shell $(bench_runs) sources) $(SIM_MODELS)

$(COVERAGE_MODEL_DIR)/inputs.stamp: STAMP_COMMAND = $(coverage_build)
$(COVERAGE_MODEL_DIR)/inputs.stamp: STAMP_INPUTS = $(COVERAGE_DESIGN) scripts/bench_runs.py $(shell $(bench_runs) sources) $(SIM_MODELS)
$(COVERAGE_MODEL): $(COVERAGE_MODEL_DIR)/inputs.stamp
	@command -v $(COVERAGE_SIM) > /dev/null || { echo "coverage: $(COVERAGE_SIM) is not installed"; exit 1; }
	@rm -rf $(COVERAGE_MODEL_DIR)/obj
	@echo "coverage: building the bench with coverage points"
	@/usr/bin/time -f %e -o $(COVERAGE_MODEL_DIR)/build.seconds $(coverage_build) > $(COVERAGE_MODEL_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(COVERAGE_MODEL_DIR)/build.log; exit 1; }
	@echo "coverage: built in $$(tail -n 1 $(COVERAGE_MODEL_DIR)/build.seconds) s"

# A run's data is kept only when the bench passes, and is taken again only
# when the model is rebuilt.
$(COVERAGE)/runs/%.dat: $(COVERAGE_MODEL)
	@mkdir -p $(@D) && rm -f $@ $(@D)/$*.part
	@plusargs=$$($(bench_runs) plusargs $*) || exit 1; model=$$(pwd)/$(COVERAGE_MODEL); cd $(@D) || exit 1; \
	/usr/bin/time -f %e -o $*.seconds $$model $$plusargs +verilator+coverage+file+$*.part > $*.log 2>&1; status=$$?; \
	echo "coverage: run $* ($$plusargs), exit $$status after $$(tail -n 1 $*.seconds) s, $$(grep -x 'BENCH PASS\|BENCH FAIL' $*.log || echo 'no result')"; \
	grep -qx 'BENCH PASS' $*.log && test -s $*.part && mv $*.part $*.dat

# COVERAGE_RUNS is given by the umbrella targets, from the design's bench
COVERAGE_DATA = $(patsubst %,$(COVERAGE)/runs/%.dat,$(COVERAGE_RUNS))

$(COVERAGE)/merged.dat: $(COVERAGE_DATA)
	@test -n "$(COVERAGE_RUNS)" || { echo "coverage: no runs given"; exit 1; }
	@$(COVERAGE_MERGE) --write $@ $^ > $(COVERAGE)/merge.log 2>&1 || { cat $(COVERAGE)/merge.log; rm -f $@; exit 1; }
	@rm -rf $(COVERAGE)/annotated
	@$(COVERAGE_MERGE) --annotate $(COVERAGE)/annotated --annotate-min 1 $@ >> $(COVERAGE)/merge.log 2>&1 \
		|| { cat $(COVERAGE)/merge.log; rm -f $@; exit 1; }

coverage_data = $(MAKE) --no-print-directory -j $(SIM_THREADS) $(COVERAGE)/merged.dat COVERAGE_RUNS="$$($(bench_runs) names)"

.PHONY: coverage coverage-bad

coverage:
	@$(coverage_data)
	@$(coverage_report) --exclusions $(COVERAGE_EXCLUSIONS) --out $(COVERAGE) $(COVERAGE)/merged.dat

# report $(2) must end in FAIL and print $(3)
COVERAGE_BAD_RUN := layers
coverage_fail = report=$$($(coverage_report) $(2)); status=$$?; echo "$$report" | grep '^coverage:'; \
	test $$status -eq 1 && echo "$$report" | tail -n 1 | grep -q ' FAIL$$' && echo "$$report" | grep -q '$(3)' \
	&& echo "coverage: $(1) fails as it must" || { echo "coverage: $(1) was not caught"; exit 1; }

coverage-bad:
	@$(coverage_data)
	@$(call coverage_fail,the $(COVERAGE_BAD_RUN) run alone,$(COVERAGE)/runs/$(COVERAGE_BAD_RUN).dat,branches below 90%)
	@$(call coverage_fail,a stale exclusion,--exclusions tests/cases/coverage_exclusions_bad.toml $(COVERAGE)/merged.dat,exclusion 1 .* matches nothing)
	@$(call coverage_fail,an exclusion of reached code,--exclusions tests/cases/coverage_exclusions_bad.toml $(COVERAGE)/merged.dat,exclusion 2 .* covers code that the runs reach)
	@$(call coverage_fail,missing data,$(COVERAGE)/runs/absent.dat,cannot read)
