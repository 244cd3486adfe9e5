name,figure,value
smc_tile,bench_peak_cresp_pct,100
smc_tile,bench_peak_dirty_pct,50
smc_tile,bench_peak_end_ns,2291.94
smc_tile,bench_peak_probe_pct,100
smc_tile,bench_peak_qprobe_pct,100
smc_tile,bench_peak_reserve_pct,100
smc_tile,bench_peak_resp_pct,100
smc_tile,bench_peak_return_pct,100
smc_tile,bench_peak_start_ns,387.94
smc_tile,cell_area_um2,6346
smc_tile,core_area_um2,8115.83
smc_tile,die_area_um2,8399.67
smc_tile,excepted_endpoints,32
smc_tile,exceptions,9
smc_tile,hold_slack_ns,0.012104
smc_tile,period_ns,0.952
smc_tile,power_mw,7.04214
smc_tile,setup_slack_ns,0.020291
smc_tile,synth_cells,23754
smc_tile,timed_endpoints,68273
smc_tile,wire_length_um,221153
smc_top,bench_combine_latency_cycles,5
smc_top,bench_drain_beats_per_link_cycle,0.941
smc_top,bench_held_line_first_cycles,63
smc_top,bench_held_line_last_cycles,63
smc_top,bench_link_probe_pct,99.47
smc_top,bench_merge_entries,56
smc_top,bench_peak_beat_pct,100
smc_top,bench_peak_probe_pct,100
smc_top,bench_peak_start_slots,27.4
smc_top,bench_probe_latency_cycles,5
smc_top,cell_area_um2,10058.8
smc_top,core_area_um2,354272
smc_top,die_area_um2,360000
smc_top,excepted_endpoints,600
smc_top,exceptions,24
smc_top,hold_slack_ns,0.005032
smc_top,link_rate_vs_entries,0.9947
smc_top,max_delays_ns,2.856
smc_top,period_ns,0.952
smc_top,power_mw,136.407
smc_top,setup_slack_ns,0
smc_top,synth_cells,41044
smc_top,timed_endpoints,118239
smc_top,wire_length_um,2.1474e+06
