#!/bin/bash
# ==============================================================================
# credit.sh : builds and runs the credit return bench
# ==============================================================================
# Run from the project root. RTL names another copy of the RTL tree and BUILD
# another build folder (defaults: rtl and build/top_rtl/credit); arguments go
# to the bench. The exit status is 0 only when the bench ends with BENCH PASS,
# and the bench's output is kept in BUILD/run.log.

set -e -o pipefail
rtl=${RTL:-rtl}
build=${BUILD:-build/top_rtl/credit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build
rm -f $build/run.log

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL --top-module credit_tb -Mdir $build \
    $rtl/pkg/ldpc_pkg.sv $rtl/common/sync_2ff.sv $rtl/common/reset_sync.sv $rtl/common/clock_mux.sv \
    $rtl/common/clock_buffer.sv $rtl/common/sram_1p_64x64.sv $rtl/common/sram_1p_256x64.sv $rtl/common/sram_2p_512x32.sv \
    $(ls $rtl/top/*.sv | grep -v /pll.sv) $(ls $rtl/engine/*.sv) views/pll/pll_model.sv \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    tests/unit/top/credit_tb.sv > $build/build.log 2>&1 || { echo "credit: build failed, see $build/build.log"; exit 1; }
$build/Vcredit_tb "$@" | grep -v "^-" | tee $build/run.log
[ "$(tail -n 1 $build/run.log)" = "BENCH PASS" ]
