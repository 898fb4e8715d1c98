# ==============================================================================
# forwarded_load.sdc : fault, forwarded clocks behind a heavy board load
# ==============================================================================

# Read after the pool's own SDC. Four picofarads on each forwarded clock pin
# hold both clocks back at their ports by far more than 300 ps, while the
# port registers keep their arrivals. Half a picofarad served while the port
# buffers were buf_1 cells; behind the buf_16 port buffers of the seventh
# pass it held llr_clk back only to 0.231 ns, within the check's limit.
set_load 4.0 [get_ports {llr_clk dec_clk}]
