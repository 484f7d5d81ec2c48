name,figure,value
tdf_slice,bench_cycles,2448
tdf_slice,bench_hit_headers_per_cycle,1
tdf_slice,bench_hit_latency_cycles,13
tdf_slice,bench_one_slice_headers_per_cycle,1
tdf_slice,bench_transfers_held_by_stalled_egress,72
tdf_slice,cell_area_um2,3368.14
tdf_slice,core_area_um2,10444.4
tdf_slice,die_area_um2,10511.4
tdf_slice,excepted_endpoints,0
tdf_slice,exceptions,2
tdf_slice,hold_slack_ns,0.004611
tdf_slice,period_ns,0.941
tdf_slice,power_mw,26.1822
tdf_slice,setup_slack_ns,0.001402
tdf_slice,synth_cells,17385
tdf_slice,timed_endpoints,17052
tdf_slice,wire_length_um,149401
tdf_top,bench_cycles,2448
tdf_top,bench_hit_headers_per_cycle,1
tdf_top,bench_hit_latency_cycles,13
tdf_top,bench_one_slice_headers_per_cycle,1
tdf_top,bench_transfers_held_by_stalled_egress,72
tdf_top,cell_area_um2,3352.93
tdf_top,core_area_um2,62741.9
tdf_top,die_area_um2,63831
tdf_top,excepted_endpoints,0
tdf_top,exceptions,2
tdf_top,hold_slack_ns,0.008682
tdf_top,period_ns,0.941
tdf_top,power_mw,143.535
tdf_top,setup_slack_ns,0.040744
tdf_top,synth_cells,16006
tdf_top,timed_endpoints,19868
tdf_top,wire_length_um,257370
tdf_top_eco1,bench_cycles,2452
tdf_top_eco1,bench_hit_headers_per_cycle,1
tdf_top_eco1,bench_hit_latency_cycles,13
tdf_top_eco1,bench_one_slice_headers_per_cycle,1
tdf_top_eco1,bench_transfers_held_by_stalled_egress,72
tdf_top_eco1,cell_area_um2,3318.45
tdf_top_eco1,core_area_um2,62741.9
tdf_top_eco1,die_area_um2,63831
tdf_top_eco1,excepted_endpoints,0
tdf_top_eco1,exceptions,2
tdf_top_eco1,hold_slack_ns,0.009599
tdf_top_eco1,period_ns,0.941
tdf_top_eco1,power_mw,143.479
tdf_top_eco1,setup_slack_ns,0.025933
tdf_top_eco1,synth_cells,16006
tdf_top_eco1,timed_endpoints,19868
tdf_top_eco1,wire_length_um,256202
