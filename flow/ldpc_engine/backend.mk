# ==============================================================================
# backend.mk : engine settings for the clock tree, repair and routing
# ==============================================================================

# The stages from the clock tree on take this file as their settings, and it
# reads config.mk first; so a change here redoes only those stages.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Leaf clusters within the kit's fanout limit of 8. With a buffer every
# 100 um the tree reached 1.29 to 3.49 ns at the estimate and 2.88 ns on
# average at sign-off. Trial trees on the placed engine, estimated on
# Metal3 to Metal5 (run record of the second flow pass, clock tree trials):
# 100 um 1.13 to 3.12 ns and 890 hold buffers, 250 um 0.84 to 2.48 ns,
# 400 um 0.77 to 2.28 ns and 318 hold buffers, 600 um 0.80 to 2.40 ns and
# 460. At 400 um the third pass's engine had one register 500 um from its
# buffer on a trunk net (155 ps of slew at typ against 150); a trial engine
# at 300 um passed clock slew (run record of the third flow pass).
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 300
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Setup reads worse at global route than after extraction; hold keeps a
# margin for the difference between the flow's and sign-off's extraction.
export SETUP_SLACK_MARGIN = 0.10
export HOLD_SLACK_MARGIN  = 0.08

# The flow SDC repairs every pin to 0.5 ns (0.595 at the SRAMs), but on
# release 2.0's first engine sign-off read 0.700 ns at an intrinsic SRAM's
# write data pin (u_istore/g_buffer[1], A_DIN[14]) that global-route
# parasitics had left under its limit, so the limits are taken 15% lower, as
# at the top.
export GRT_SLEW_MARGIN = 15

export ANTENNA_DIODE = sg13g2_antennanp
export FILLER_CELLS  = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
