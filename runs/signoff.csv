name,figure,value
beam_partition,bench_chain_cycles,5
beam_partition,bench_frame_cycles,160
beam_partition,bench_latency_cycles,193
beam_partition,cell_area_um2,294613
beam_partition,core_area_um2,680458
beam_partition,die_area_um2,694618
beam_partition,excepted_endpoints,0
beam_partition,exceptions,3
beam_partition,hold_slack_ns,0.065733
beam_partition,period_ns,8.333
beam_partition,power_mw,18.7148
beam_partition,setup_slack_ns,0.703084
beam_partition,synth_cells,16371
beam_partition,timed_endpoints,7468
beam_partition,wire_length_um,747980
