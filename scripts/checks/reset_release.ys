# ==============================================================================
# reset_release.ys : a reset release inside the removal window stays hidden
# ==============================================================================
# The flat sessions carry the engine's own exception on rst_n into the pool,
# where it takes the removal check off the path from the top's core reset
# synchronizer into each engine's u_reset_sync, a path inside one clock.
# This proves, for every state, that when rst_n is low in one cycle and is
# seen released or not at the next edge, the synchronized reset is still low
# after that edge. stage2 samples stage1 while stage1 still holds its reset
# value, so a release that misses the removal window only moves stage1's
# rise by one edge, and stage2 gives stage1 a full cycle to settle.
# Run from the project root: yosys -s scripts/checks/reset_release.ys.
# checks.mk also runs it on a copy of reset_sync.sv whose second stage loads
# a constant, which must fail.

read_slang rtl/common/reset_sync.sv --top reset_sync
proc
flatten
async2sync
sat -seq 3 -set test_mode 0 -set-at 1 rst_n 0 -set-at 3 rst_n 1 \
    -prove rst_sync_n 0 -prove-skip 2 -verify
