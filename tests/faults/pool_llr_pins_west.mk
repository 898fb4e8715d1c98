# ==============================================================================
# pool_llr_pins_west.mk : deliberate test bug, LLR pins planned west
# ==============================================================================

# The top's settings with the LLR pins planned on the west edge, so that the
# placed top, whose LLR pins sit on the notch's south-facing edge, must fail
# the floorplan check on pin sides and on nothing else.
include ../../flow/ldpc_pool/config.mk

export PIN_SIDES = llr_*:west dec_*:south ring_*:west ref_clk:west scan_*:west \
                   core_rst_n:west pll_bypass:west test_mode:west
