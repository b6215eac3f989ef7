name,figure,value
normalizer,bench_cycles,5000
normalizer,bench_early_two_beat_beats_per_100_clocks,100
normalizer,bench_held_far_two_beat_beats_per_100_clocks,100
normalizer,bench_inorder_beats_per_100_clocks,100
normalizer,bench_one_beat_0_beats_per_100_clocks,69.9
normalizer,bench_one_beat_1_beats_per_100_clocks,74.1
normalizer,bench_two_beat_2_flows_beats_per_100_clocks,100
normalizer,bench_two_beat_32_flows_beats_per_100_clocks,100
normalizer,bench_two_beat_6_flows_beats_per_100_clocks,100
normalizer,bench_workload_beats_per_100_clocks,89.9
normalizer,bench_workload_end_ns,5161.5
normalizer,bench_workload_start_ns,447.4
normalizer,cell_area_um2,12840.8
normalizer,core_area_um2,42515.3
normalizer,die_area_um2,44423.5
normalizer,excepted_endpoints,2944
normalizer,exceptions,20
normalizer,hold_slack_ns,0.003384
normalizer,max_delays_ns,0.943
normalizer,period_ns,0.943
normalizer,power_mw,116.936
normalizer,setup_slack_ns,0.010885
normalizer,synth_cells,90165
normalizer,timed_endpoints,118400
normalizer,wire_length_um,635612
