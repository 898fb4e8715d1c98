# ==============================================================================
# eco_lane.mk : top settings for the first round of ECO 1
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))eco4.mk

# The first round removes u_lane0's middle stage and repairs hold
# (eco_lane.tcl); it sizes nothing and adds no useful skew, so that every
# start cell keeps its place.
export ECO_SKEW_CELL =
