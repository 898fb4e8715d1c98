# ==============================================================================
# eco.mk : top settings for the timing ECO on the routed database
# ==============================================================================

# The ECO stage takes this file as its settings; it reads backend.mk (and
# through it config.mk) first, so a change here redoes only the ECO and what
# follows it.

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Capacitance factors of the extracted parasitics at each corner, as the
# sign-off command applies them to the kit's nominal extraction rules
export ECO_CAP_FACTORS = slow 1.12 fast 0.88

# Margins against those parasitics, and hold buffers at most 2% of the cells
# (eco.tcl)
export ECO_SETUP_MARGIN       = 0.05
export ECO_HOLD_MARGIN        = 0.05
export ECO_MAX_BUFFER_PERCENT = 2

# Margins under the libraries' slew and capacitance limits, in percent
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN  = 5

# Masters whose pins' nets are routed again in every round beside the top's
# pins (eco.tcl): the engines. The SRAMs' and the PLL's nets are routed again
# only where a cell on them changed.
export ECO_REROUTE_MASTERS = ldpc_engine

# Useful skew for endpoints that sizing leaves under the setup margin
# (eco.tcl): buf_2 stages (about 0.1 ns each at slow) in front of the clock
# gate's or the register's clock pin, at most three a pin and round, while
# the registers' mean arrival stays within 0.25 ns after the mean of the free
# registers on the same root
export ECO_SKEW_CELL = sg13g2_buf_2
export ECO_SKEW_MAX  = 3
export ECO_SKEW_LEAD = 0.25
