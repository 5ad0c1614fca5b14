name,figure,value
erding_lrc,bench_cycles,3584
erding_lrc,bench_drain_link_cycles,3072
erding_lrc,bench_drop_busy,49
erding_lrc,bench_events_per_cycle,1.5
erding_lrc,bench_frame0_events_per_cycle,1.5
erding_lrc,bench_idle_end_ns,37219
erding_lrc,bench_idle_start_ns,6056
erding_lrc,bench_lost_headers,20
erding_lrc,bench_overload_drop_busy,61
erding_lrc,bench_partial_drain_link_cycles,1024
erding_lrc,bench_partial_end_ns,69434
erding_lrc,bench_partial_events_per_cycle,0.5
erding_lrc,bench_partial_start_ns,38271
erding_lrc,bench_review_late_pairs,8
erding_lrc,bench_same_bin_pairs,66
erding_lrc,bench_same_bin_pairs_two_apart,36
erding_lrc,bench_steady_end_ns,69434
erding_lrc,bench_steady_start_ns,38271
erding_lrc,bench_waited_grants,43
erding_lrc,cell_area_um2,533573
erding_lrc,core_area_um2,3.00322e+06
erding_lrc,die_area_um2,6.22502e+06
erding_lrc,excepted_endpoints,1782
erding_lrc,exceptions,23
erding_lrc,hold_slack_ns,0.050629
erding_lrc,max_delays_ns,8
erding_lrc,multicycles,3
erding_lrc,period_ns,8.695
erding_lrc,power_mw,30.7738
erding_lrc,setup_slack_ns,0.561663
erding_lrc,synth_cells,19761
erding_lrc,timed_endpoints,42186
erding_lrc,wire_length_um,2.16131e+06
