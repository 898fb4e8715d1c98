# ==============================================================================
# Makefile : build and run the dispatch protocol models
# ==============================================================================

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/murphi
RUMUR   ?= rumur
CC      := gcc
CFLAGS  := -std=c11 -O2 -mcx16
THREADS ?= 2
MODELS  := dispatch_messages dispatch_pipeline dispatch_pipeline_equal1 dispatch_pipeline_equal2

.PHONY: model counterexamples clean
.PRECIOUS: $(BUILD)/dispatch_pipeline_equal%.m $(BUILD)/%.c $(BUILD)/%.exe

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

# Both lanes get the depth in the copy's name
$(BUILD)/dispatch_pipeline_equal%.m: dispatch_pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  LANE_MAX     : 2;/  LANE_MAX     : $*;/' \
	    -e 's/^  return (engine = 0) ? LANE_MAX : 1;/  return LANE_MAX;/' $< > $@.tmp
	grep -q "^  LANE_MAX     : $*;" $@.tmp
	grep -q "^  return LANE_MAX;" $@.tmp
	mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Two stages on both lanes took 503 s on two threads, so that copy has a
# limit of fifteen minutes
$(BUILD)/dispatch_pipeline_equal2.log: $(BUILD)/dispatch_pipeline_equal2.exe
	/usr/bin/time -f "wall %e s, peak %M kB" timeout 900 $< --color=off > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E "No error found|states, .* rules fired|wall" $@

# The verifier exits non-zero on a violation, and timeout cuts a run at five minutes.
$(BUILD)/%.log: $(BUILD)/%.exe
	/usr/bin/time -f "wall %e s, peak %M kB" timeout 300 $< --color=off > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E "No error found|states, .* rules fired|wall" $@

# ------------------------------------------------------------------------------
# Counterexamples
# ------------------------------------------------------------------------------

# Each switch is turned off in a copy, and the copy must fail with its own assertion.
$(BUILD)/no_ready_bypass.m: dispatch_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  READY_BYPASS : 1;/  READY_BYPASS : 0;/' $< > $@

$(BUILD)/no_credit_queue.m: dispatch_pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  CREDIT_QUEUE : 1;/  CREDIT_QUEUE : 0;/' $< > $@

counterexamples: $(BUILD)/no_ready_bypass.exe $(BUILD)/no_credit_queue.exe
	! timeout 300 $(BUILD)/no_ready_bypass.exe --color=off > $(BUILD)/no_ready_bypass.log 2>&1
	grep -q "beat accepted with no free buffer" $(BUILD)/no_ready_bypass.log
	! timeout 300 $(BUILD)/no_credit_queue.exe --color=off > $(BUILD)/no_credit_queue.log 2>&1
	grep -q "two buffers released in one cycle" $(BUILD)/no_credit_queue.log
	@echo "both counterexamples reproduced"

clean:
	rm -rf $(BUILD)
