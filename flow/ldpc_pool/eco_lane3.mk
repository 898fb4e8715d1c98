# ==============================================================================
# eco_lane3.mk : top settings for the third round of ECO 1
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))eco_lane2.mk

# The third round moves dec_clk's port buffer (eco_dec_clk.tcl) on the
# second round's extracted parasitics, with the same margins.
