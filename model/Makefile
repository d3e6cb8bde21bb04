# Murphi protocol models, checked with rumur

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -O2 -mcx16

MODELS = lcas_messages page_pipeline

.PHONY: model faults page_faults clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection stuck --output $@ $<

$(BUILD)/fault_%.c: $(BUILD)/fault_%.m
	$(RUMUR) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@ 2>&1 || (tail -40 $@; false)
	grep -E "states, " $@

# Each fix turned off in turn must give a counterexample
FIXES = BOUNDARY_FROM_NEWEST SPLICE_WAITS FILLER_FOR_REMOVE ACTIVE_ON_MARKER

faults: $(FIXES:%=$(BUILD)/fault_%.log)

$(BUILD)/fault_%.m: lcas_messages.m
	mkdir -p $(BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@

$(BUILD)/fault_%.log: $(BUILD)/fault_%
	! timeout 300 $< > $@ 2>&1
	grep -A2 "error trace for" $@

# The pipeline model shares the machine, so its verifier takes six threads
$(BUILD)/page_pipeline.c: page_pipeline.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads 6 --deadlock-detection stuck --output $@ $<

PAGE_FIXES = LINK_LANDS_WITH_GRANT SPLICE_WAITS RETURN_TO_RING

page_faults: $(PAGE_FIXES:%=$(BUILD)/page_fault_%.log)

$(BUILD)/page_fault_%.m: page_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@

$(BUILD)/page_fault_%.c: $(BUILD)/page_fault_%.m
	$(RUMUR) --threads 6 --deadlock-detection stuck --output $@ $<

$(BUILD)/page_fault_%.log: $(BUILD)/page_fault_%
	! timeout 300 $< > $@ 2>&1
	grep -A2 "error trace for" $@

clean:
	rm -rf $(BUILD)
