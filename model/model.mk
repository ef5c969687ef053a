# Protocol models

MODEL_SOURCES := $(wildcard model/*.m)
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model

model: $(patsubst model/%.m,$(MODEL_BUILD)/%.log,$(MODEL_SOURCES))

# A linker cycle may leave every register as it was, so the stuttering check is
# off for that model. Its own error covers an allocation that waits.
$(MODEL_BUILD)/linker.c: MODEL_DEADLOCK := off
$(MODEL_BUILD)/messages.c: MODEL_DEADLOCK := stuttering

# generate and compile each checker
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "model: installing rumur"; apt-get update -qq && apt-get install -y -qq rumur; }
	@echo "model: generating $@"
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# run each checker, keep its log and stop on the first error
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	@echo "model: checking $*"
	@start=$$(date +%s); \
	./$< > $@.part 2>&1; status=$$?; \
	mv $@.part $@.run; \
	grep -A4 '^Status' $@.run; \
	echo "model: $* took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then echo "model: $* FAILED, see $@.run"; exit 1; fi; \
	mv $@.run $@
