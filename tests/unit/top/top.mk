# ==============================================================================
# top.mk : top-level unit benches on the RTL
# ==============================================================================

TOP_BENCH_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
TOP_BENCH_BUILD ?= $(TOP_BENCH_ROOT)/build/top_rtl
LANE_FAULT      := $(TOP_BENCH_ROOT)/tests/faults/lane0_three_stages.patch
RING_FAULT      := $(TOP_BENCH_ROOT)/tests/faults/ring_crossings_before.patch

.PHONY: latency latency-fault credit credit-late ring ring-fault frame-reset frame-return sustained

# ------------------------------------------------------------------------------
# Pool benches
# ------------------------------------------------------------------------------

# The pool benches run the whole pool from the project root. POOL_BENCH_RTL names
# another copy of the RTL tree.
POOL_BENCH_RTL  ?= rtl
POOL_BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POOL_BENCH_FILES = $(POOL_BENCH_RTL)/pkg/ldpc_pkg.sv $(POOL_BENCH_RTL)/common/sync_2ff.sv \
    $(POOL_BENCH_RTL)/common/reset_sync.sv $(POOL_BENCH_RTL)/common/clock_mux.sv $(POOL_BENCH_RTL)/common/clock_buffer.sv \
    $(POOL_BENCH_RTL)/common/sram_1p_64x64.sv $(POOL_BENCH_RTL)/common/sram_1p_256x64.sv \
    $(POOL_BENCH_RTL)/common/sram_2p_512x32.sv $$(ls $(POOL_BENCH_RTL)/top/*.sv | grep -v /pll.sv) \
    $$(ls $(POOL_BENCH_RTL)/engine/*.sv) views/pll/pll_model.sv \
    $(POOL_BENCH_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(POOL_BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(POOL_BENCH_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(POOL_BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(POOL_BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Bench top $(1), build folder $(2)
define pool_bench
	mkdir -p $(2)
	rm -f $(2)/run.log
	cd $(TOP_BENCH_ROOT) && verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
	    --top-module $(1) -Mdir $(2) $(POOL_BENCH_FILES) tests/unit/top/$(1).sv > $(2)/build.log 2>&1 || \
	    { echo "$(1): build failed, see $(2)/build.log"; exit 1; }
	cd $(TOP_BENCH_ROOT) && $(2)/V$(1) | grep -v "^-" | tee $(2)/run.log
	test "$$(tail -n 1 $(2)/run.log)" = "BENCH PASS"
endef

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

# ------------------------------------------------------------------------------
# Register ring
# ------------------------------------------------------------------------------

ring:
	cd $(TOP_BENCH_ROOT) && BUILD=$(TOP_BENCH_BUILD)/ring tests/unit/top/ring.sh

# A copy of the RTL with the ring's crossings of commit 5dd8b42 is the bad
# input. The target passes only when the bench fails there on two close
# errors, on an error followed by a core reset and on a cap taken too early
# after a core reset.
ring-fault:
	rm -rf $(TOP_BENCH_BUILD)/ring_fault
	mkdir -p $(TOP_BENCH_BUILD)/ring_fault
	cp -r $(TOP_BENCH_ROOT)/rtl $(TOP_BENCH_BUILD)/ring_fault/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(TOP_BENCH_BUILD)/ring_fault < $(RING_FAULT)
	cd $(TOP_BENCH_ROOT) && if RTL=$(TOP_BENCH_BUILD)/ring_fault/rtl BUILD=$(TOP_BENCH_BUILD)/ring_fault/ring \
	    tests/unit/top/ring.sh; then echo "ring-fault: the bench passed the old crossings"; exit 1; fi
	grep -m 1 "^FAIL FRAME_ERR 0 after two errors [1-3] core cycles apart" $(TOP_BENCH_BUILD)/ring_fault/ring/run.log
	grep -m 1 "^FAIL FRAME_ERR 0 after an error and a core reset [0-9]* core cycles later" \
	    $(TOP_BENCH_BUILD)/ring_fault/ring/run.log
	grep -m 1 "^FAIL iter_cap_valid rose [0-9.]* core cycles after a core reset, before an answer to a later request" \
	    $(TOP_BENCH_BUILD)/ring_fault/ring/run.log
	tail -n 1 $(TOP_BENCH_BUILD)/ring_fault/ring/run.log | grep "^BENCH FAIL"

# ------------------------------------------------------------------------------
# Frame error across a core reset
# ------------------------------------------------------------------------------

# Prints how many core cycles after the accepting edge a core reset must start
# for a frame error to stay in FRAME_ERR
frame-reset:
	$(call pool_bench,frame_reset_tb,$(TOP_BENCH_BUILD)/frame_reset)

# ------------------------------------------------------------------------------
# Frame error return and sustained codeword rate
# ------------------------------------------------------------------------------

# Prints the edges after a frame error's last beat at which u_engine0's slot
# and buffer count as free again, with every other buffer and slot in use
frame-return:
	$(call pool_bench,frame_return_tb,$(TOP_BENCH_BUILD)/frame_return)

# Prints the mean cycles between releases of 240 codewords at eight
# iterations, from the 16th release to the last
sustained:
	$(call pool_bench,sustained_tb,$(TOP_BENCH_BUILD)/sustained)
