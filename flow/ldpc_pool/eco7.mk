# ==============================================================================
# eco7.mk : top settings for the seventh ECO round
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))eco6.mk

# The seventh round sizes up the gates of the pins that break an antenna
# rule (eco_antenna.tcl). It sizes nothing for setup, repairs no hold and
# adds no useful skew.

# Share of its limit that each repaired pin's worst antenna ratio may reach
# with the larger gate.
export ECO_ANTENNA_FILL = 0.7
