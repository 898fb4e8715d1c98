# ==============================================================================
# engine_pins_west.mk : deliberate test bug, engine pins planned west
# ==============================================================================

# The engine's settings with every pin planned on the west edge, so that the
# placed engine, whose pins sit on its east edge, must fail the floorplan
# check on pin sides.
include ../../flow/ldpc_engine/config.mk

export PIN_SIDES = *:west
