# ==============================================================================
# pool_fence_hub.mk : deliberate test bug, decoded port FIFO fenced in the hub
# ==============================================================================

# The top's settings with the decoded port FIFO's fence moved into the hub,
# so that the placed top, whose FIFO stands at the foot of the lane, must
# fail the floorplan check on the fence.
include ../../flow/ldpc_pool/config.mk

export FENCES = u_dec_port/*:2150,1700,2450,2000
