name,figure,value
vfu_slice,bench_allocation_rate,0.0821
vfu_slice,bench_cycles,72314
vfu_slice,bench_evicted_bricks,3781
vfu_slice,bench_latency_cycles,27
vfu_slice,bench_pixels_per_lane_cycle,0.8266
vfu_slice,bench_split_rate,0.2961
vfu_slice,bench_stall_share,0.5865
vfu_slice,cell_area_um2,10448.8
vfu_slice,core_area_um2,38432.7
vfu_slice,die_area_um2,38857.3
vfu_slice,excepted_endpoints,0
vfu_slice,exceptions,2
vfu_slice,hold_slack_ns,0.008256
vfu_slice,period_ns,0.6896
vfu_slice,power_mw,93.5631
vfu_slice,setup_slack_ns,0.005414
vfu_slice,synth_cells,45591
vfu_slice,timed_endpoints,64174
vfu_slice,wire_length_um,766281
vfu_slice_revb,bench_allocation_rate,0.0821
vfu_slice_revb,bench_cycles,72314
vfu_slice_revb,bench_evicted_bricks,3781
vfu_slice_revb,bench_latency_cycles,27
vfu_slice_revb,bench_pixels_per_lane_cycle,0.8266
vfu_slice_revb,bench_split_rate,0.2961
vfu_slice_revb,bench_stall_share,0.5865
vfu_slice_revb,cell_area_um2,10330.3
vfu_slice_revb,core_area_um2,36014.2
vfu_slice_revb,die_area_um2,36425.4
vfu_slice_revb,excepted_endpoints,0
vfu_slice_revb,exceptions,2
vfu_slice_revb,hold_slack_ns,0.006899
vfu_slice_revb,period_ns,0.6896
vfu_slice_revb,power_mw,94.052
vfu_slice_revb,setup_slack_ns,0.00792
vfu_slice_revb,synth_cells,45591
vfu_slice_revb,timed_endpoints,64174
vfu_slice_revb,wire_length_um,790922
vfu_top,bench_allocation_rate,0.0821
vfu_top,bench_cycles,72314
vfu_top,bench_evicted_bricks,3781
vfu_top,bench_latency_cycles,27
vfu_top,bench_pixels_per_lane_cycle,0.8266
vfu_top,bench_split_rate,0.2961
vfu_top,bench_stall_share,0.5865
vfu_top,cell_area_um2,13146
vfu_top,core_area_um2,368152
vfu_top,die_area_um2,369567
vfu_top,excepted_endpoints,1474
vfu_top,exceptions,17
vfu_top,hold_slack_ns,0.005696
vfu_top,max_delays_ns,7.0688
vfu_top,period_ns,0.6896
vfu_top,power_mw,784.837
vfu_top,setup_slack_ns,0.007437
vfu_top,synth_cells,65503
vfu_top,timed_endpoints,85802
vfu_top,wire_length_um,1.06513e+06
vfu_top_revb,bench_allocation_rate,0.0821
vfu_top_revb,bench_cycles,72314
vfu_top_revb,bench_evicted_bricks,3781
vfu_top_revb,bench_latency_cycles,27
vfu_top_revb,bench_pixels_per_lane_cycle,0.8266
vfu_top_revb,bench_split_rate,0.2961
vfu_top_revb,bench_stall_share,0.5865
vfu_top_revb,cell_area_um2,13414.3
vfu_top_revb,core_area_um2,345781
vfu_top_revb,die_area_um2,347169
vfu_top_revb,excepted_endpoints,1474
vfu_top_revb,exceptions,17
vfu_top_revb,hold_slack_ns,0.00234
vfu_top_revb,max_delays_ns,7.0688
vfu_top_revb,period_ns,0.6896
vfu_top_revb,power_mw,789.389
vfu_top_revb,setup_slack_ns,0.008354
vfu_top_revb,synth_cells,65503
vfu_top_revb,timed_endpoints,85802
vfu_top_revb,wire_length_um,1.0655e+06
