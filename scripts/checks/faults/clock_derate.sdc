# ==============================================================================
# clock_derate.sdc : fault, a late clock tree against an early one
# ==============================================================================

# Read after the pool's own SDC. The late clock delays triple and the early
# ones drop to a third, so setup, hold between the levels and the insertion
# delay all fail on any built tree.
set_timing_derate -late  3.0 -clock -cell_delay
set_timing_derate -late  3.0 -clock -net_delay
set_timing_derate -early 0.3 -clock -cell_delay
set_timing_derate -early 0.3 -clock -net_delay
