# ==============================================================================
# eco_lane2.mk : top settings for the second round of ECO 1
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))eco_lane.mk

# The second round repairs on the first round's extracted parasitics. Only
# paths that miss are sized, because a resized cell that the legalizer moves
# counts against the release's frozen placement.
export ECO_SETUP_MARGIN = 0.0
