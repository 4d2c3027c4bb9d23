# Murphi models of the retry and merge rules (make -C model/murphi)

BUILD ?= ../../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS = --deadlock-detection stuck
MODEL_CFLAGS = -O2 -mcx16 -std=c11

# Every run uses up to THREADS cores, so the runs go one at a time.
.NOTPARALLEL:
.SECONDEXPANSION:
.DELETE_ON_ERROR:

set = -e 's/^  $(1): .*;/  $(1): $(2);/'

# runs that must pass
messages_SOURCE = iosm_messages.m
messages_EXPECT = No error found

messages_late_SOURCE = iosm_messages.m
messages_late_SET = $(call set,LATE_DUPLICATES,true) $(call set,PARENTS,2)
messages_late_EXPECT = No error found

pipeline_SOURCE = iosm_merge_pipeline.m
pipeline_EXPECT = No error found

# Runs that must find their counterexample. One thread gives the shortest
# trace, and the same one on every run.
retry_rule_SOURCE = iosm_messages.m
retry_rule_SET = $(call set,ORIGINAL_RETRY_RULE,true)
retry_rule_EXPECT = retry offered with no reissue pending
retry_rule_THREADS = 1

scan_end_SOURCE = iosm_messages.m
scan_end_SET = $(call set,SCAN_IGNORES_NEW_RETRIES,true)
scan_end_EXPECT = a pending tag is queued, held or left for the scan
scan_end_THREADS = 1

handback_SOURCE = iosm_messages.m
handback_SET = $(call set,LATE_DUPLICATES,true) \
               $(call set,HANDBACK_KEEPS_GENERATION,true)
handback_EXPECT = late duplicate accepted
handback_THREADS = 1

no_bypass_SOURCE = iosm_merge_pipeline.m
no_bypass_SET = $(call set,NO_BYPASS,true)
no_bypass_EXPECT = merged count differs from the sequential reference
no_bypass_THREADS = 1

RUNS = messages messages_late pipeline retry_rule scan_end handback no_bypass

.PHONY: model clean-model
model: $(RUNS:%=$(BUILD)/%.log)
	@grep -H -E "states, .* rules fired" $^

$(BUILD):
	mkdir -p $@

# A switch that matches no constant would silently check the default model.
$(BUILD)/%.m: $$($$*_SOURCE) Makefile | $(BUILD)
	sed -e "" $($*_SET) $< > $@
	test -z "$($*_SET)" || ! cmp -s $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(or $($*_THREADS),$(THREADS)) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $@.run; echo "exit $$?" >> $@.run
	@if grep -q -F "$($*_EXPECT)" $@.run; then \
	  mv $@.run $@; \
	else \
	  grep -v "states explored in\|liveness constraints proved" $@.run | tail -40; \
	  echo "$*: expected \"$($*_EXPECT)\""; \
	  exit 1; \
	fi

clean-model:
	rm -rf $(BUILD)
