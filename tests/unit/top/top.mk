# ==============================================================================
# top.mk : lane latency and credit return benches on the RTL
# ==============================================================================

TOP_BENCH_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
TOP_BENCH_BUILD ?= $(TOP_BENCH_ROOT)/build/top_rtl
LANE_FAULT      := $(TOP_BENCH_ROOT)/tests/faults/lane0_three_stages.patch

.PHONY: latency latency-fault credit credit-late

# ------------------------------------------------------------------------------
# Lane latency
# ------------------------------------------------------------------------------

latency:
	cd $(TOP_BENCH_ROOT) && BUILD=$(TOP_BENCH_BUILD)/latency tests/unit/top/latency.sh

# A copy of the RTL with u_lane0 at three stages is the bad input. The target
# passes only when the bench fails there with u_engine0's count to the
# intrinsic SRAM over the limit.
latency-fault:
	rm -rf $(TOP_BENCH_BUILD)/lane_fault
	mkdir -p $(TOP_BENCH_BUILD)/lane_fault
	cp -r $(TOP_BENCH_ROOT)/rtl $(TOP_BENCH_BUILD)/lane_fault/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(TOP_BENCH_BUILD)/lane_fault < $(LANE_FAULT)
	cd $(TOP_BENCH_ROOT) && if RTL=$(TOP_BENCH_BUILD)/lane_fault/rtl BUILD=$(TOP_BENCH_BUILD)/lane_fault/latency \
	    tests/unit/top/latency.sh; then echo "latency-fault: the bench passed three stages"; exit 1; fi
	grep "^engine 0 over the limit: [0-9]* cycles to the intrinsic SRAM" $(TOP_BENCH_BUILD)/lane_fault/latency/run.log
	test "$$(tail -n 1 $(TOP_BENCH_BUILD)/lane_fault/latency/run.log)" = "BENCH FAIL"

# ------------------------------------------------------------------------------
# Credit return
# ------------------------------------------------------------------------------

credit:
	cd $(TOP_BENCH_ROOT) && BUILD=$(TOP_BENCH_BUILD)/credit tests/unit/top/credit.sh

# With +late no first beat falls in a credit-return cycle, so the bench must
# fail on its count of those cases.
credit-late:
	cd $(TOP_BENCH_ROOT) && if BUILD=$(TOP_BENCH_BUILD)/credit_late tests/unit/top/credit.sh +late; then \
	    echo "credit-late: the bench passed without the case"; exit 1; fi
	grep "^ERROR cycle [0-9]*: engine 0: no codeword started in the cycle its credit returned" \
	    $(TOP_BENCH_BUILD)/credit_late/run.log
	test "$$(tail -n 1 $(TOP_BENCH_BUILD)/credit_late/run.log)" = "BENCH FAIL"
