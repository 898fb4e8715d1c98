name,figure,value
ldpc_engine,bench_cycles,45635
ldpc_engine,bench_cycles_per_codeword,1506
ldpc_engine,bench_cycles_per_iteration,793
ldpc_engine,cell_area_um2,1.18668e+06
ldpc_engine,core_area_um2,3.23063e+06
ldpc_engine,die_area_um2,3.2585e+06
ldpc_engine,excepted_endpoints,592
ldpc_engine,exceptions,6
ldpc_engine,hold_slack_ns,0.044596
ldpc_engine,max_delays_ns,48.333
ldpc_engine,period_ns,8.333
ldpc_engine,power_mw,63.3392
ldpc_engine,setup_slack_ns,0.599048
ldpc_engine,synth_cells,49344
ldpc_engine,timed_endpoints,60926
ldpc_engine,wire_length_um,3.55803e+06
ldpc_pool,bench_cycles,45635
ldpc_pool,bench_cycles_per_codeword,1506
ldpc_pool,bench_cycles_per_iteration,793
ldpc_pool,cell_area_um2,733355
ldpc_pool,core_area_um2,2.15595e+07
ldpc_pool,die_area_um2,2.16856e+07
ldpc_pool,excepted_endpoints,842
ldpc_pool,exceptions,21
ldpc_pool,hold_slack_ns,0.049413
ldpc_pool,max_delays_ns,98.333
ldpc_pool,period_ns,40
ldpc_pool,power_mw,301.655
ldpc_pool,setup_slack_ns,0.067725
ldpc_pool,synth_cells,29473
ldpc_pool,timed_endpoints,37038
ldpc_pool,wire_length_um,3.02022e+06
ldpc_pool-eco1,bench_cycles,45635
ldpc_pool-eco1,bench_cycles_per_codeword,1506
ldpc_pool-eco1,bench_cycles_per_iteration,793
ldpc_pool-eco1,cell_area_um2,722030
ldpc_pool-eco1,core_area_um2,2.15595e+07
ldpc_pool-eco1,die_area_um2,2.16856e+07
ldpc_pool-eco1,excepted_endpoints,832
ldpc_pool-eco1,exceptions,21
ldpc_pool-eco1,hold_slack_ns,0.052098
ldpc_pool-eco1,max_delays_ns,98.333
ldpc_pool-eco1,period_ns,40
ldpc_pool-eco1,power_mw,301.487
ldpc_pool-eco1,setup_slack_ns,0.067202
ldpc_pool-eco1,synth_cells,29326
ldpc_pool-eco1,timed_endpoints,36117
ldpc_pool-eco1,wire_length_um,3.00836e+06
