# ==============================================================================
# eco8.mk : top settings for the eighth ECO round
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))eco7.mk

# The eighth round, on the seventh round's routed and extracted top, moves
# the port registers of a forwarded clock whose clock arrives over
# ECO_PORT_LATE (late, at slow) after their mean to an ungated branch beside
# their clock gate, a chain of at most ECO_PORT_MAX ECO_PORT_CELL buffers
# that ends in one leaf buffer for each of their old leaves
# (eco_port_clock.tcl), and repairs hold. It sizes nothing for setup and adds
# no useful skew.
export ECO_PORT_CELL = sg13g2_buf_8
export ECO_PORT_LATE = 0.15
export ECO_PORT_MAX  = 12
# A leaf buffer may take at most this many registers: the sign-off command's
# fanout limit
export ECO_PORT_FANOUT = 8
