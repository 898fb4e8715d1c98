name,figure,value
ldpc_engine,bench_cycles,45633
ldpc_engine,bench_cycles_per_codeword,1506
ldpc_engine,bench_cycles_per_iteration,793
ldpc_engine,cell_area_um2,1.1559e+06
ldpc_engine,core_area_um2,2.9938e+06
ldpc_engine,die_area_um2,3.04e+06
ldpc_engine,excepted_endpoints,600
ldpc_engine,exceptions,6
ldpc_engine,hold_slack_ns,0.012726
ldpc_engine,max_delays_ns,48.333
ldpc_engine,period_ns,8.333
ldpc_engine,power_mw,65.4009
ldpc_engine,setup_slack_ns,0.335557
ldpc_engine,synth_cells,48966
ldpc_engine,timed_endpoints,60930
ldpc_engine,wire_length_um,3.43108e+06
