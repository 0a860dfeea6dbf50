name,figure,value
fsc_slice,bench_cycles,12983
fsc_slice,bench_hit_latency_cycles,12
fsc_slice,bench_lookups_per_cycle,1.999
fsc_slice,bench_window_end_ns,11486.8
fsc_slice,bench_window_start_ns,8819.8
fsc_slice,cell_area_um2,4740.96
fsc_slice,core_area_um2,15051.5
fsc_slice,die_area_um2,15588
fsc_slice,excepted_endpoints,0
fsc_slice,exceptions,2
fsc_slice,hold_slack_ns,-0.019282
fsc_slice,period_ns,0.889
fsc_slice,setup_slack_ns,-0.080801
fsc_slice,synth_cells,21331
fsc_slice,timed_endpoints,38304
fsc_slice,wire_length_um,394942
fsc_slice_a1,a1_change_share_pct,0.528654
fsc_slice_a1,bench_cycles,12983
fsc_slice_a1,bench_hit_latency_cycles,12
fsc_slice_a1,bench_lookups_per_cycle,1.999
fsc_slice_a1,bench_window_end_ns,11486.8
fsc_slice_a1,bench_window_start_ns,8819.8
fsc_slice_a1,cell_area_um2,4753.09
fsc_slice_a1,core_area_um2,15051.5
fsc_slice_a1,die_area_um2,15588
fsc_slice_a1,excepted_endpoints,0
fsc_slice_a1,exceptions,2
fsc_slice_a1,hold_slack_ns,-0.024301
fsc_slice_a1,period_ns,0.889
fsc_slice_a1,setup_slack_ns,-0.08081
fsc_slice_a1,synth_cells,21331
fsc_slice_a1,timed_endpoints,38304
fsc_slice_a1,wire_length_um,395205
fsc_top,bench_cycles,12983
fsc_top,bench_flood_latency_cycles,27
fsc_top,bench_flood_other_rate,0.863
fsc_top,bench_flood_wait_cycles,19
fsc_top,bench_hit_latency_cycles,12
fsc_top,bench_lookups_per_cycle,1.999
fsc_top,bench_window_end_ns,11486.8
fsc_top,bench_window_start_ns,8819.8
fsc_top,cell_area_um2,5434.96
fsc_top,core_area_um2,168537
fsc_top,die_area_um2,168748
fsc_top,excepted_endpoints,3188
fsc_top,exceptions,10
fsc_top,hold_slack_ns,-0.0014
fsc_top,max_delays_ns,12.489
fsc_top,outline_ratio,2
fsc_top,period_ns,0.889
fsc_top,power_mw,15.8589
fsc_top,setup_slack_ns,-0.096639
fsc_top,synth_cells,16978
fsc_top,timed_endpoints,64060
fsc_top,wire_length_um,955828
fsc_top_a1,a1_change_share_pct,2.24451
fsc_top_a1,bench_cycles,12983
fsc_top_a1,bench_flood_latency_cycles,27
fsc_top_a1,bench_flood_other_rate,0.863
fsc_top_a1,bench_flood_wait_cycles,19
fsc_top_a1,bench_hit_latency_cycles,12
fsc_top_a1,bench_lookups_per_cycle,1.999
fsc_top_a1,bench_window_end_ns,11486.8
fsc_top_a1,bench_window_start_ns,8819.8
fsc_top_a1,cell_area_um2,5470.46
fsc_top_a1,core_area_um2,168537
fsc_top_a1,die_area_um2,168748
fsc_top_a1,excepted_endpoints,3188
fsc_top_a1,exceptions,10
fsc_top_a1,hold_slack_ns,-0.002058
fsc_top_a1,max_delays_ns,12.489
fsc_top_a1,outline_ratio,2
fsc_top_a1,period_ns,0.889
fsc_top_a1,power_mw,15.8422
fsc_top_a1,setup_slack_ns,-0.097712
fsc_top_a1,synth_cells,16978
fsc_top_a1,timed_endpoints,64060
fsc_top_a1,wire_length_um,949301
