#!/bin/bash
# ==============================================================================
# run.sh : builds and runs the top-level unit benches
# ==============================================================================
# Run from the project root. The pool bench needs an ldpc_engine and a vector
# pair, given as ENGINE_FILES, LLR and DEC (defaults: the real engine and the
# short set at cap 20).

set -e
build=build/top_rtl/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build

# PLL model
verilator --binary --timing -j 4 -Wno-fatal --top-module pll_model_tb -Mdir $build/pll \
    views/pll/pll_model.sv tests/unit/top/pll_model_tb.sv > $build/pll.log 2>&1
$build/pll/Vpll_model_tb | grep -v "^-"

# Intake against the model
verilator --binary --timing -j 4 -Wno-fatal --top-module intake_tb -Mdir $build/intake \
    rtl/top/intake.sv tests/unit/top/intake_tb.sv > $build/intake.log 2>&1
for seed in 1 7 11; do
    python3 tests/unit/top/gen_intake.py $build/intake_$seed $seed
    for gap in 0 30; do
        $build/intake/Vintake_tb +vectors=$build/intake_$seed +gap=$gap | grep -v "^-"
    done
done

# Register ring
verilator --binary --timing -j 4 -Wno-fatal --top-module ring_tb -Mdir $build/ring \
    rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/top/ring.sv tests/unit/top/ring_tb.sv > $build/ring.log 2>&1
$build/ring/Vring_tb | grep -v "^-"

# Pool traffic
engine_files=${ENGINE_FILES:-"rtl/pkg/ldpc_pkg.sv rtl/engine/*.sv rtl/common/sram_1p_256x64.sv rtl/common/sram_2p_512x32.sv \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL --top-module pool_tb -Mdir $build/pool \
    rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/clock_mux.sv rtl/common/clock_buffer.sv rtl/common/sram_1p_64x64.sv \
    $(ls rtl/top/*.sv | grep -v /pll.sv) views/pll/pll_model.sv $engine_files \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    tests/unit/top/pool_tb.sv > $build/pool.log 2>&1
llr=${LLR:-tests/cases/short_llr.hex}
dec=${DEC:-tests/cases/short_dec.hex}
for args in "+gap=0 +stall=0" "+gap=30 +stall=50 +bad=4" "+bypass +bad=2"; do
    $build/pool/Vpool_tb +llr=$llr +dec=$dec $args | grep -v "^-"
done
