BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16 -pthread

MESSAGE = wpm_message.m
PIPELINE = wpm_pipeline.m

set = -e 's/^  $(1): [a-z0-9]*;/  $(1): $(2);/'

PIPELINE_PAIR = $(call set,OPEN_LIMIT,2) $(call set,SNOOP_REPORTS,false) $(call set,D2H_STALLS,false)
PIPELINE_HOLD = $(call set,SNOOP_REPORTS,false) $(call set,USE_LIMIT,3) $(call set,UQIDS,6) \
	$(call set,QUEUE_FILLS,true)

.PHONY: all faults clean
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.verifier

all: $(BUILD)/message.log $(BUILD)/pipeline_single.log $(BUILD)/pipeline_pair.log \
	$(BUILD)/pipeline_banks.log $(BUILD)/pipeline_hold.log

# each fault run must fail with the named message
faults: $(BUILD)/fault_drop_beat.fail $(BUILD)/fault_report_lag.fail \
	$(BUILD)/fault_no_generation.fail $(BUILD)/fault_credits.fail $(BUILD)/fault_snoop_race.fail \
	$(BUILD)/fault_ready_compare.fail $(BUILD)/fault_no_turn.fail $(BUILD)/fault_no_hold.fail \
	$(BUILD)/fault_six_credits.fail $(BUILD)/fault_late_count.fail $(BUILD)/fault_write_slot.fail

$(BUILD):
	mkdir -p $@

# checked models
$(BUILD)/message.m: $(MESSAGE) | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_single.m: $(PIPELINE) | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_pair.m: $(PIPELINE) | $(BUILD)
	sed $(PIPELINE_PAIR) $< > $@

$(BUILD)/pipeline_banks.m: $(PIPELINE) | $(BUILD)
	sed $(PIPELINE_PAIR) $(call set,SAME_BANK,false) $< > $@

$(BUILD)/pipeline_hold.m: $(PIPELINE) | $(BUILD)
	sed $(PIPELINE_HOLD) $< > $@

# fault and specification variants
$(BUILD)/fault_drop_beat.m: $(MESSAGE) | $(BUILD)
	sed $(call set,FAULT_DROP_SENDS_BEAT,true) $< > $@

$(BUILD)/fault_report_lag.m: $(MESSAGE) | $(BUILD)
	sed $(call set,REPORT_LAG_BOUND,false) $< > $@

$(BUILD)/fault_no_generation.m: $(MESSAGE) | $(BUILD)
	sed $(call set,FAULT_NO_GENERATION,true) $< > $@

$(BUILD)/fault_no_turn.m: $(PIPELINE) | $(BUILD)
	sed $(PIPELINE_PAIR) $(call set,FAULT_NO_TURN,true) $< > $@

$(BUILD)/fault_credits.m: $(PIPELINE) | $(BUILD)
	sed $(call set,CREDITS,4) $< > $@

$(BUILD)/fault_no_hold.m: $(PIPELINE) | $(BUILD)
	sed $(PIPELINE_HOLD) $(call set,FAULT_NO_HOLD,true) $< > $@

$(BUILD)/fault_six_credits.m: $(PIPELINE) | $(BUILD)
	sed $(PIPELINE_HOLD) $(call set,CREDITS,6) $< > $@

$(BUILD)/fault_late_count.m: $(PIPELINE) | $(BUILD)
	sed $(call set,FAULT_LATE_COUNT,true) $< > $@

$(BUILD)/fault_write_slot.m: $(PIPELINE) | $(BUILD)
	sed $(call set,FAULT_WRITE_AT_HEAD,true) $< > $@

$(BUILD)/fault_snoop_race.m: $(PIPELINE) | $(BUILD)
	sed $(call set,SNOOP_SETTLED_AT_PULL,false) $< > $@

$(BUILD)/fault_ready_compare.m: $(PIPELINE) | $(BUILD)
	sed $(PIPELINE_PAIR) $(call set,FAULT_NO_READY_COMPARE,true) $< > $@

$(BUILD)/fault_drop_beat.expect:
	@echo 'beat after a drop' > $@
$(BUILD)/fault_report_lag.expect:
	@echo 'bogus bit disagrees with the reports' > $@
$(BUILD)/fault_no_generation.expect:
	@echo 'bogus bit disagrees with the reports' > $@
$(BUILD)/fault_no_turn.expect:
	@echo 'write starved by pulls' > $@
$(BUILD)/fault_credits.expect:
	@echo 'credit held longer than the credits cover' > $@
$(BUILD)/fault_snoop_race.expect:
	@echo 'wrong completion status' > $@
$(BUILD)/fault_ready_compare.expect:
	@echo 'liveness property' > $@
$(BUILD)/fault_no_hold.expect:
	@echo 'output queue overflow' > $@
$(BUILD)/fault_six_credits.expect:
	@echo 'beat lost in the held read register' > $@
$(BUILD)/fault_late_count.expect:
	@echo 'd2h credits cover every beat in flight' > $@
$(BUILD)/fault_write_slot.expect:
	@echo 'SRAM written from the wrong write slot' > $@

# build and run
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(BUILD)/%.log: $(BUILD)/%.verifier
	/usr/bin/time -f 'wall %e s' $< > $@.tmp 2>&1 || (tail -n 60 $@.tmp; exit 1)
	mv $@.tmp $@
	grep -A 4 'State Space Explored' $@

$(BUILD)/%.fail: $(BUILD)/%.verifier $(BUILD)/%.expect
	! $< > $(BUILD)/$*.out 2>&1
	grep -F -f $(BUILD)/$*.expect $(BUILD)/$*.out
	grep -A 2 'State Space Explored' $(BUILD)/$*.out
	touch $@

clean:
	rm -rf $(BUILD)
