# ==============================================================================
# clock_slew.sdc : fault, a clock slew limit no tree meets
# ==============================================================================

# Clock edges sharper than 20 ps, read after the pool's own SDC
set_max_transition 0.02 -clock_path [all_clocks]
