# ==============================================================================
# eco6.mk : top settings for the sixth timing ECO round
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))eco5.mk

# The sixth round repairs hold in the shift mode and guards the engines' pins
# (eco_shift.tcl). It sizes nothing for setup and adds no useful skew.

# Width of the band that each engine pin's guard covers inward of the pin, in
# um. Abstracts before the fifth pass of release 2.0 left the engine's own
# wire to a pin out for 0.42 um before the pin (out_data[47]); the abstract
# now obstructs it, and the guard is the wider band.
export ECO_PIN_GUARD = 0.6
