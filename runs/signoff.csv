name,figure,value
rac_slice,bench_arrival_beats_per_kcycle,1000
rac_slice,bench_cycles,39456
rac_slice,bench_delivery_beats_per_kcycle,1000
rac_slice,bench_drain_backlog_arrival_segments_per_kcycle,500
rac_slice,bench_drain_backlog_delivery_segments_per_kcycle,500
rac_slice,bench_drain_backlog_segments_per_kcycle,500
rac_slice,bench_ooo3_beats_per_kcycle,1000
rac_slice,bench_power_from_ns,2035
rac_slice,bench_power_to_ns,10066
rac_slice,bench_reorder_arrival_beats_per_kcycle,983
rac_slice,bench_reorder_delivery_beats_per_kcycle,980
rac_slice,bench_segments_per_kcycle,500
rac_slice,bench_swapped_pairs_arrival_beats_per_kcycle,1000
rac_slice,bench_swapped_pairs_beats_per_kcycle,1000
rac_slice,bench_swapped_pairs_delivery_beats_per_kcycle,1000
rac_slice,cell_area_um2,9483.97
rac_slice,core_area_um2,31175.5
rac_slice,die_area_um2,32764.2
rac_slice,die_aspect,1.6
rac_slice,excepted_endpoints,5932
rac_slice,exceptions,23
rac_slice,hold_slack_ns,0.010407
rac_slice,max_delays_ns,1
rac_slice,period_ns,1.111
rac_slice,power_mw,56.4559
rac_slice,setup_slack_ns,0.04487
rac_slice,synth_cells,51047
rac_slice,timed_endpoints,90986
rac_slice,wire_length_um,614901
