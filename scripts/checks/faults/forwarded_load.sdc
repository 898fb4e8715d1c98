# ==============================================================================
# forwarded_load.sdc : fault, forwarded clocks behind a heavy board load
# ==============================================================================

# Read after the pool's own SDC. Half a picofarad on each forwarded clock pin
# holds both clocks back at their ports by far more than 300 ps, while the
# port registers keep their arrivals.
set_load 0.5 [get_ports {llr_clk dec_clk}]
