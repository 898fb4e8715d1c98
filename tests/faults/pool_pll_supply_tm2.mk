# ==============================================================================
# pool_pll_supply_tm2.mk : deliberate test bug, PLL supply pins planned on TopMetal2
# ==============================================================================

# The top's settings with the PLL supply pins planned on TopMetal2, so that
# the placed top, whose VDDPLL and VSSPLL pins are on TopMetal1, must fail
# the floorplan check on the supply pins' layer.
include ../../flow/ldpc_pool/config.mk

export SUPPLY_PIN_SIDES = VDDPLL:west:TopMetal2 VSSPLL:west:TopMetal2
