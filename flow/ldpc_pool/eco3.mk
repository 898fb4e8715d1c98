# ==============================================================================
# eco3.mk : top settings for the third timing ECO round
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))eco2.mk

# On the sixth pass's second round the last two misses (-0.04 and -0.03 ns,
# into u_intake/first_pair_q[110] and [57], read on the final stage's
# extraction with the SDC read again) sat behind the intake gate
# u_intake/_37331_, whose registers already lay 0.143 ns after the free
# registers' mean; one skew buffer would have put them 0.255 ns after it, and
# the round's 0.25 ns limit took it out again. These registers are no port
# registers, and launch with 2.0 ns to spare, so the third round, on the
# second round's routed and extracted top, allows 0.4 ns. The third round
# adds skew and hold buffers only (eco_skew.tcl).
export ECO_SKEW_LEAD = 0.4
