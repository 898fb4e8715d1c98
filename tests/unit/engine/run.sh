#!/usr/bin/env bash
# ==============================================================================
# run.sh : build and run the engine unit benches
# ==============================================================================
# Usage: tests/unit/engine/run.sh [bench ...], from the project root.

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

build=build/engine_rtl/unit
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    benches=(ecn vnu decision cnu engine)
fi

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rtl=(
    rtl/pkg/ldpc_pkg.sv
    rtl/common/reset_sync.sv
    rtl/engine/ecn.sv
    rtl/engine/cnu.sv
    rtl/engine/vnu.sv
    rtl/engine/decision.sv
)

engine_rtl=(
    rtl/common/sram_1p_256x64.sv
    rtl/common/sram_2p_512x32.sv
    rtl/engine/istore.sv
    rtl/engine/mstore.sv
    rtl/engine/syndrome.sv
    rtl/engine/engine_ctrl.sv
    rtl/engine/ldpc_engine.sv
    "$sram_models"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
    "$sram_models"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    "$sram_models"/RM_IHPSG13_2P_512x32_c2_bm_bist.v
    "$sram_models"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)

status=0
for bench in "${benches[@]}"; do
    files=("${rtl[@]}")
    if [ "$bench" = engine ]; then
        files+=("${engine_rtl[@]}")
    fi
    mkdir -p "$build/$bench"
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL --top-module "${bench}_tb" -Mdir "$build/$bench" \
        "${files[@]}" "tests/unit/engine/${bench}_tb.sv" > "$build/$bench/build.log" 2>&1 || {
        echo "$bench: build failed, see $build/$bench/build.log"
        status=1
        continue
    }
    runs=("")
    if [ "$bench" = engine ]; then
        runs=("+cap=20" "+cap=3" "+cap=20 +aborts +stalls +seed=2" "+cap=3 +aborts +stalls +seed=3" "+cap=20 +late_grant")
    fi
    for args in "${runs[@]}"; do
        log="$build/$bench/run${args// /}.log"
        # shellcheck disable=SC2086
        "$build/$bench/V${bench}_tb" $args > "$log" 2>&1 || true
        verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
        echo "$bench $args: $(grep -E "mismatches|errors|cycles per iteration" "$log" | tr '\n' ' ') ${verdict:-no verdict}"
        if [ "$verdict" != "BENCH PASS" ] || grep -qE "Assertion failed|%Error" "$log"; then
            status=1
        fi
    done
done
exit $status
