name,figure,value
twu,bench_cycles,236575
twu,bench_demand_misses,89
twu,bench_fill_write_cycles,3945
twu,bench_late_prefetch_stalls,139
twu,bench_lost_to_backpressure_pct,0
twu,bench_lost_to_fill_writes_pct,5.08
twu,bench_lost_to_misses_pct,10.32
twu,bench_lost_to_other_pct,0
twu,bench_lost_to_seams_pct,0.03
twu,bench_miss_overhead_cycles,5.09
twu,bench_pixels_per_kcycle,843.8
twu,bench_pixels_per_kcycle_latency128,781.9
twu,bench_pixels_per_kcycle_latency24,884.3
twu,bench_steady_pixels_per_kcycle,1000
twu,bench_strip0_lost_to_fill_writes_pct,5.41
twu,bench_strip0_lost_to_misses_pct,9.86
twu,bench_strip0_lost_to_seams_pct,0.03
twu,bench_strip0_pixels_per_kcycle,843.1
twu,bench_strip1_lost_to_fill_writes_pct,4.74
twu,bench_strip1_lost_to_misses_pct,10.78
twu,bench_strip1_lost_to_seams_pct,0.03
twu,bench_strip1_pixels_per_kcycle,844.5
twu,bench_tile_requests,1312
twu,bench_yaw_pixels_per_kcycle,893.3
twu,cell_area_um2,13120
twu,core_area_um2,38762.7
twu,die_area_um2,40507.6
twu,excepted_endpoints,1916
twu,exceptions,16
twu,hold_slack_ns,0.003246
twu,max_delays_ns,0.889
twu,period_ns,0.889
twu,pixel_rate_mpixel_s,949.275
twu,power_mw,79.7736
twu,setup_slack_ns,0.004085
twu,synth_cells,92106
twu,timed_endpoints,57230
twu,wire_length_um,646076
