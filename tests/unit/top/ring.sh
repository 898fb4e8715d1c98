#!/bin/bash
# ==============================================================================
# ring.sh : builds and runs the register ring bench
# ==============================================================================
# Run from the project root. RTL names another copy of the RTL tree and BUILD
# another build folder (defaults: rtl and build/top_rtl/ring); arguments go to
# the bench. The exit status is 0 only when the bench ends with BENCH PASS,
# and the bench's output is kept in BUILD/run.log.

set -e -o pipefail
rtl=${RTL:-rtl}
build=${BUILD:-build/top_rtl/ring}
mkdir -p $build
rm -f $build/run.log

verilator --binary --timing -j 4 -Wno-fatal --top-module ring_tb -Mdir $build \
    $rtl/common/sync_2ff.sv $rtl/common/reset_sync.sv $rtl/top/ring.sv \
    tests/unit/top/ring_tb.sv > $build/build.log 2>&1 || { echo "ring: build failed, see $build/build.log"; exit 1; }
$build/Vring_tb "$@" | grep -v "^-" | tee $build/run.log
[ "$(tail -n 1 $build/run.log)" = "BENCH PASS" ]
