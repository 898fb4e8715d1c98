# ==============================================================================
# eco9.mk : top settings for the ninth ECO round
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))eco8.mk

# The ninth round, on the eighth round's routed and extracted top, puts an
# antenna diode beside each input pin named here (eco_diode.tcl). It sizes
# nothing for setup and repairs no hold. The antenna check on the GDS read
# one gate over the kit's 200 on the eight-round top of release 2.0's
# seventh pass: the D input of this register, at 200.8 from Metal3 up (run
# record of the seventh flow pass of release 2.0, section 5).
export ECO_DIODE_PINS = u_intake/pair_part_q[4][186]$$_DFF_P_/D
