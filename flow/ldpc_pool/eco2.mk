# ==============================================================================
# eco2.mk : top settings for the second timing ECO round
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk

# Rerouting the first round's nets moved the worst intake path by 0.11 ns
# (+0.07 ns on the first round's parasitics, -0.04 ns extracted after it), so
# the second round, on the first round's routed and extracted top, sizes to
# a wider setup margin.
export ECO_SETUP_MARGIN = 0.15
