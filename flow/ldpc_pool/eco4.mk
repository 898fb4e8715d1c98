# ==============================================================================
# eco4.mk : top settings for the fourth timing ECO round
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))eco3.mk

# The fourth round, on the third round's routed and extracted top, sizes the
# forwarded clocks' port buffers and repairs hold (eco_forward.tcl). It adds
# no useful skew, so the setup paths keep the third round's clock arrivals.
export ECO_SKEW_CELL =
