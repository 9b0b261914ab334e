name,figure,value
beam_engine,bench_chain_cycles,5
beam_engine,bench_frame_cycles,160
beam_engine,bench_latency_cycles,193
beam_engine,cell_area_um2,660786
beam_engine,core_area_um2,4.87167e+06
beam_engine,die_area_um2,4.91034e+06
beam_engine,excepted_endpoints,888
beam_engine,exceptions,8
beam_engine,hold_slack_ns,0.064271
beam_engine,max_delays_ns,12
beam_engine,period_ns,8.333
beam_engine,power_mw,88.7384
beam_engine,setup_slack_ns,0.732112
beam_engine,synth_cells,20754
beam_engine,timed_endpoints,26555
beam_engine,wire_length_um,2.81692e+06
beam_engine_eco1,bench_chain_cycles,5
beam_engine_eco1,bench_frame_cycles,160
beam_engine_eco1,bench_latency_cycles,193
beam_engine_eco1,cell_area_um2,703102
beam_engine_eco1,core_area_um2,4.87167e+06
beam_engine_eco1,die_area_um2,4.91034e+06
beam_engine_eco1,excepted_endpoints,892
beam_engine_eco1,exceptions,8
beam_engine_eco1,hold_slack_ns,0.064545
beam_engine_eco1,max_delays_ns,12
beam_engine_eco1,period_ns,8.333
beam_engine_eco1,power_mw,90.9545
beam_engine_eco1,setup_slack_ns,0.261202
beam_engine_eco1,synth_cells,20754
beam_engine_eco1,timed_endpoints,26557
beam_engine_eco1,wire_length_um,3.20966e+06
beam_engine_eco2,bench_chain_cycles,5
beam_engine_eco2,bench_frame_cycles,160
beam_engine_eco2,bench_latency_cycles,193
beam_engine_eco2,cell_area_um2,660786
beam_engine_eco2,core_area_um2,4.87167e+06
beam_engine_eco2,die_area_um2,4.91034e+06
beam_engine_eco2,excepted_endpoints,890
beam_engine_eco2,exceptions,8
beam_engine_eco2,hold_slack_ns,0.064263
beam_engine_eco2,max_delays_ns,12
beam_engine_eco2,period_ns,8.333
beam_engine_eco2,power_mw,88.7467
beam_engine_eco2,setup_slack_ns,0.73211
beam_engine_eco2,synth_cells,20718
beam_engine_eco2,timed_endpoints,26559
beam_engine_eco2,wire_length_um,2.81759e+06
beam_partition,bench_chain_cycles,5
beam_partition,bench_frame_cycles,160
beam_partition,bench_latency_cycles,193
beam_partition,cell_area_um2,274031
beam_partition,core_area_um2,680458
beam_partition,die_area_um2,694618
beam_partition,excepted_endpoints,0
beam_partition,exceptions,3
beam_partition,hold_slack_ns,0.041776
beam_partition,period_ns,8.333
beam_partition,power_mw,14.9287
beam_partition,setup_slack_ns,0.255342
beam_partition,synth_cells,16371
beam_partition,timed_endpoints,7468
beam_partition,wire_length_um,731345
