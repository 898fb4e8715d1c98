# ==============================================================================
# eco5.mk : top settings for the fifth timing ECO round
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))eco4.mk

# The fifth round, on the fourth round's routed and extracted top, sizes up
# the drivers of the pins that the extraction puts over their slew limits
# (eco_slew.tcl) and repairs hold. It adds no useful skew.
