SHELL := /bin/bash
BUILD ?= $(abspath ../build/formal)
THREADS ?= 4
TIME_LIMIT ?= 300
CC := gcc
CFLAGS := -std=gnu11 -O2 -mcx16
RUMUR_FLAGS := --threads $(THREADS) --counterexample-trace full --value-type int16_t --deadlock-detection stuttering --pack-state off --set-capacity 2147483648

# MODELS AND VARIANTS
# A variant is its model with a line or two changed by sed.
CHECKS := messages messages_contain pipeline
PLANTED := messages_narrow messages_wrap messages_long_epoch messages_young_first pipeline_nobypass

messages_source := messages.m
messages_contain_source := messages.m
messages_contain_edit := s/^  CONTAIN_ENABLED: false;.*/  CONTAIN_ENABLED: true;/;s/^  return p = 0 | r = 0;/  return r = 0;/
messages_contain_lines := 2
messages_narrow_source := messages.m
messages_narrow_edit := s/^  SEQ_RANGE: 8;/  SEQ_RANGE: 2;/
messages_narrow_expect := passed an earlier posted TLP|a head waits only for earlier posted TLPs
messages_wrap_source := messages.m
messages_wrap_edit := s/^  AGED_COUNTS: true;/  AGED_COUNTS: false;/
messages_wrap_expect := a head waits only for earlier posted TLPs
messages_long_epoch_source := messages.m
messages_long_epoch_edit := s/^  EPOCH: 2;/  EPOCH: 4;/
messages_long_epoch_expect := a head waits only for earlier posted TLPs
messages_young_first_source := messages.m
messages_young_first_edit := s/^    if part\[p\].age_count\[c\]\[2\] > 0 then/    if part[p].age_count[c][2] > 0 \& part[p].age_count[c][1] = 0 then/
messages_young_first_expect := an aged head has no earlier posted TLP
pipeline_source := pipeline.m
pipeline_nobypass_source := pipeline.m
pipeline_nobypass_edit := s/^  TAIL_BYPASS: true;/  TAIL_BYPASS: false;/
pipeline_nobypass_expect := stale

.PHONY: all planted clean
.SECONDARY:
.SECONDEXPANSION:

all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(CHECKS)) $(addsuffix .caught,$(PLANTED)))

planted: $(addprefix $(BUILD)/,$(addsuffix .caught,$(PLANTED)))

# GENERATE AND COMPILE
# An edit must change exactly its number of lines, so a renamed constant cannot leave a variant equal to its model.
$(BUILD)/%.m: $$($$*_source)
	@mkdir -p $(BUILD)
	@if [ -n '$($*_edit)' ]; then \
	  sed '$($*_edit)' $< > $@; \
	  [ "$$(diff $< $@ | grep -c '^>')" = "$(or $($*_lines),1)" ] || { echo "$*: variant edit did not apply"; rm -f $@; exit 1; }; \
	else cp $< $@; fi

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUN
# A pass needs the checker's own verdict, so a crash, a time-out or a missing summary fails.
$(BUILD)/%.pass: $(BUILD)/%.checker
	@echo "checking $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	tail -n 12 $(BUILD)/$*.log | grep -E 'states|rules fired|No error|Error|error' || true; \
	if [ $$status = 124 ]; then echo "$*: no result within $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status != 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then echo "$*: FAILED (exit $$status)"; exit 1; fi
	@touch $@

$(BUILD)/%.caught: $(BUILD)/%.checker
	@echo "checking planted $*"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status = 124 ]; then echo "$*: no result within $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status = 0 ] || ! grep -qE '$($*_expect)' $(BUILD)/$*.log; then echo "$*: planted bug NOT caught"; exit 1; fi; \
	grep -m1 -E "$($*_expect)" $(BUILD)/$*.log; echo "$*: planted bug caught"
	@touch $@

clean:
	rm -rf $(BUILD)
