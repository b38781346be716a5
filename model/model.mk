model_build := $(if $(BUILD),$(BUILD),build)/model
model_threads := 2
model_names := credit_broadcast partition_pipeline

# each fault sets one switch of a model and must make that model fail
model_faults := \
	credit_broadcast:CREDIT_EXTRA:1 \
	credit_broadcast:EARLY_CREDIT:true \
	partition_pipeline:RELEASE_AT_FIRST:true \
	partition_pipeline:ADVANCE_ON_READY:true \
	partition_pipeline:READ_BUFFER:2

.PHONY: model model-checks model-faults
.PRECIOUS: $(model_build)/%.c $(model_build)/%.bin

model: model-checks model-faults

model-checks: $(addprefix $(model_build)/,$(addsuffix .log,$(model_names)))

$(model_build)/%.c: model/%.m
	mkdir -p $(model_build)
	rumur --quiet --threads $(model_threads) --output $@ $<

$(model_build)/%.bin: $(model_build)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(model_build)/%.log: $(model_build)/%.bin
	./$< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	@grep -E "states," $@

model-faults: $(addprefix model/,$(addsuffix .m,$(model_names)))
	mkdir -p $(model_build)/faults
	@set -e; for fault in $(model_faults); do \
		name=$${fault%%:*}; rest=$${fault#*:}; switch=$${rest%%:*}; value=$${rest#*:}; \
		base=$(model_build)/faults/$$name-$$switch; \
		sed "s/^  $$switch : [^;]*;/  $$switch : $$value;/" model/$$name.m > $$base.m; \
		grep -q "^  $$switch : $$value;" $$base.m; \
		rumur --quiet --threads $(model_threads) --output $$base.c $$base.m; \
		cc -O2 -mcx16 -o $$base.bin $$base.c -lpthread; \
		if ./$$base.bin > $$base.log 2>&1; then \
			echo "$$name with $$switch = $$value passed, expected a failure"; exit 1; \
		fi; \
		echo "$$name with $$switch = $$value fails: $$(grep -A2 'error trace for' $$base.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done
