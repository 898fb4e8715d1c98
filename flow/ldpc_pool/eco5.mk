# ==============================================================================
# eco5.mk : top settings for the fifth timing ECO round
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))eco4.mk

# The fifth round, on the fourth round's routed and extracted top, sizes up
# the drivers of the pins that the extraction puts over their slew limits,
# buffers clock pins with a slow edge (eco_slew.tcl) and repairs hold. It
# adds no useful skew.

# SRAM inputs are held to 85% of the SRAMs' 0.595 ns at the slow corner,
# since the final stage's extraction can read a pin near the limit higher
# than the round's own did. Clock pins are held to 0.15 ns at slow, which
# stays under the clock slew check's 150 ps at typical.
export ECO_SRAM_SLEW       = 0.50
export ECO_CLOCK_SLEW      = 0.15
export ECO_CLOCK_SLEW_CELL = sg13g2_buf_8
