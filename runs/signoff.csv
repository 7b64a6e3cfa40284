name,figure,value
rac_slice,bench_arrival_beats_per_kcycle,1000
rac_slice,bench_cycles,39267
rac_slice,bench_delivery_beats_per_kcycle,1000
rac_slice,bench_drain_backlog_arrival_segments_per_kcycle,500
rac_slice,bench_drain_backlog_delivery_segments_per_kcycle,500
rac_slice,bench_drain_backlog_segments_per_kcycle,500
rac_slice,bench_ooo3_beats_per_kcycle,1000
rac_slice,bench_power_from_ns,2005
rac_slice,bench_power_to_ns,10002
rac_slice,bench_reorder_arrival_beats_per_kcycle,979
rac_slice,bench_reorder_delivery_beats_per_kcycle,973
rac_slice,bench_segments_per_kcycle,500
rac_slice,bench_swapped_pairs_arrival_beats_per_kcycle,1000
rac_slice,bench_swapped_pairs_beats_per_kcycle,1000
rac_slice,bench_swapped_pairs_delivery_beats_per_kcycle,1000
rac_slice,cell_area_um2,9626.68
rac_slice,core_area_um2,31175.5
rac_slice,die_area_um2,32764.2
rac_slice,die_aspect,1.6
rac_slice,excepted_endpoints,5964
rac_slice,exceptions,23
rac_slice,hold_slack_ns,0.009266
rac_slice,max_delays_ns,1
rac_slice,period_ns,1.111
rac_slice,power_mw,47.6069
rac_slice,setup_slack_ns,0.047036
rac_slice,synth_cells,51517
rac_slice,timed_endpoints,91256
rac_slice,wire_length_um,626816
rac_slice_eco,bench_arrival_beats_per_kcycle,1000
rac_slice_eco,bench_cycles,39267
rac_slice_eco,bench_delivery_beats_per_kcycle,1000
rac_slice_eco,bench_drain_backlog_arrival_segments_per_kcycle,500
rac_slice_eco,bench_drain_backlog_delivery_segments_per_kcycle,500
rac_slice_eco,bench_drain_backlog_segments_per_kcycle,500
rac_slice_eco,bench_ooo3_beats_per_kcycle,1000
rac_slice_eco,bench_power_from_ns,2005
rac_slice_eco,bench_power_to_ns,10002
rac_slice_eco,bench_reorder_arrival_beats_per_kcycle,979
rac_slice_eco,bench_reorder_delivery_beats_per_kcycle,973
rac_slice_eco,bench_segments_per_kcycle,500
rac_slice_eco,bench_swapped_pairs_arrival_beats_per_kcycle,1000
rac_slice_eco,bench_swapped_pairs_beats_per_kcycle,1000
rac_slice_eco,bench_swapped_pairs_delivery_beats_per_kcycle,1000
rac_slice_eco,cell_area_um2,9667.88
rac_slice_eco,core_area_um2,31175.5
rac_slice_eco,die_area_um2,32764.2
rac_slice_eco,die_aspect,1.6
rac_slice_eco,excepted_endpoints,7620
rac_slice_eco,exceptions,23
rac_slice_eco,hold_slack_ns,0.009266
rac_slice_eco,max_delays_ns,1
rac_slice_eco,period_ns,1.111
rac_slice_eco,power_mw,47.6121
rac_slice_eco,setup_slack_ns,0.047846
rac_slice_eco,synth_cells,51182
rac_slice_eco,timed_endpoints,91256
rac_slice_eco,wire_length_um,630378
