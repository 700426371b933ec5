name,figure,value
ldpc_decoder,bench_codeword_cycles,256
ldpc_decoder,bench_iteration_cycles,256
ldpc_decoder,bench_lanes,8
ldpc_decoder,bench_mean_six_cycles,274.26
ldpc_decoder,bench_sustained_end_ns,14884.1
ldpc_decoder,bench_sustained_start_ns,1417.8
ldpc_decoder,cell_area_um2,4885.03
ldpc_decoder,core_area_um2,170692
ldpc_decoder,die_area_um2,170692
ldpc_decoder,excepted_endpoints,380
ldpc_decoder,exceptions,14
ldpc_decoder,hold_slack_ns,0.003315
ldpc_decoder,iteration_cycles_by_lanes,2048
ldpc_decoder,max_delays_ns,1.111
ldpc_decoder,period_ns,1.111
ldpc_decoder,power_mw,302.307
ldpc_decoder,setup_slack_ns,0.05212
ldpc_decoder,synth_cells,30249
ldpc_decoder,timed_endpoints,27442
ldpc_decoder,wire_length_um,415460
ldpc_engine,bench_codeword_cycles,256
ldpc_engine,bench_iteration_cycles,256
ldpc_engine,bench_lanes,8
ldpc_engine,bench_mean_six_cycles,274.26
ldpc_engine,bench_sustained_end_ns,14884.1
ldpc_engine,bench_sustained_start_ns,1417.8
ldpc_engine,cell_area_um2,6718.08
ldpc_engine,core_area_um2,16777.5
ldpc_engine,die_area_um2,17915.9
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,2
ldpc_engine,hold_slack_ns,0.006894
ldpc_engine,period_ns,1.111
ldpc_engine,power_mw,36.5148
ldpc_engine,setup_slack_ns,0.004635
ldpc_engine,synth_cells,46684
ldpc_engine,timed_endpoints,24667
ldpc_engine,wire_length_um,261532
