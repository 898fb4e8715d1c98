# ==============================================================================
# backend.mk : top settings for the clock tree, repair and routing
# ==============================================================================

# The stages from the clock tree on take this file as their settings, and it
# reads config.mk first; so a change here redoes only those stages.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Leaf clusters within the kit's fanout limit of 8. A buffer every 100 um
# cost 0.13 ns a stage on the trunk to the far engines. On Metal3 to Metal5
# a 600 um span adds about 30 ps to a stage, against 150 ps for the buffer.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 600

# Global routing layers and derating of the top
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/ldpc_pool/fastroute.tcl
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Engine clock trunk (engine_clock.tcl): a buffer about every 900 um from the
# clock multiplexer to a junction 40 um into the lane, and from there to a
# point 8 um in front of each engine's clock pin. At 450 um a buf_16 stage
# took 0.13 to 0.14 ns, almost all of it the cell's own delay, so the longer
# step halves the stages for a little more wire.
export ENGINE_TRUNK_CELL  = sg13g2_buf_16
export ENGINE_TRUNK_STEP  = 900
export ENGINE_TRUNK_LANE  = 40
export ENGINE_TRUNK_INSET = 8

# Clock gates hung higher in the tree (gate_balance.tcl): runs of buf_16
# about every 450 um behind a buf_8 tap, at an estimated 0.15 ns a stage, as
# far as each gate's enable, before repair, keeps no less than the margin of
# setup slack. The margin is negative: a gate may move up to 0.5 ns past its
# enable's slack, and the timing repair after balancing sizes the enable's
# path. With 0.2 ns, the fifth pass left the decoded port's output gate low:
# its enable path from dec_ready (weak cells, a buf_1 driving eight gates at
# 0.42 ns of slew) kept 0.45 ns of slack at sign-off while its 71 port
# registers lay 0.573 ns after the mean (port skew limit 0.5 ns). The store
# gates' enables were repaired from -0.77 ns before repair to +0.40 ns.
export CLOCK_GATE_CELLS      = sg13g2_*lgcp*
export GATE_FEED_TAP_CELL    = sg13g2_buf_8
export GATE_FEED_STEP        = 450
export GATE_FEED_STAGE_DELAY = 0.15
export GATE_ENABLE_MARGIN    = -0.5

export SETUP_SLACK_MARGIN = 0.10
export HOLD_SLACK_MARGIN  = 0.08

# Ring tree delay in the shift stage (shift_hold.tcl): buffers at the ring
# clock multiplexer's output until the ring's mean latency lies within the
# lag of the core's, at most RING_DELAY_MAX of them
export RING_CLOCK_NET  = clk_ring
export RING_DELAY_CELL = sg13g2_buf_8
export RING_DELAY_LAG  = 0.3
export RING_DELAY_MAX  = 24

# Slew limits 15% lower for repair on global-route parasitics (grt.tcl).
export GRT_SLEW_MARGIN = 15

export ANTENNA_DIODE = sg13g2_antennanp
export FILLER_CELLS  = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# The routed engine's stream joins the cells' and the SRAM's
export ADDITIONAL_GDS += $(ENGINE_VIEWS)/ldpc_engine.gds
