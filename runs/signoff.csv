name,figure,value
hpt_slice,bench_cpl_per_kcycle,500
hpt_slice,bench_cycles,147096
hpt_slice,bench_power_window_end_ns,118879
hpt_slice,bench_power_window_start_ns,115311
hpt_slice,cell_area_um2,4989.38
hpt_slice,core_area_um2,12518.7
hpt_slice,die_area_um2,12518.7
hpt_slice,excepted_endpoints,0
hpt_slice,exceptions,7
hpt_slice,hold_slack_ns,0.009108
hpt_slice,period_ns,0.892857
hpt_slice,power_mw,29.3047
hpt_slice,setup_slack_ns,0.051866
hpt_slice,synth_cells,31296
hpt_slice,timed_endpoints,34494
hpt_slice,wire_length_um,225541
hpt_slice-eco1,bench_cpl_per_kcycle,500
hpt_slice-eco1,bench_cycles,147096
hpt_slice-eco1,bench_drain_lookup_latency_max,9
hpt_slice-eco1,bench_drain_power_down_cycles,30449
hpt_slice-eco1,bench_power_window_end_ns,118879
hpt_slice-eco1,bench_power_window_start_ns,115311
hpt_slice-eco1,cell_area_um2,5007.94
hpt_slice-eco1,core_area_um2,12518.7
hpt_slice-eco1,die_area_um2,12518.7
hpt_slice-eco1,excepted_endpoints,0
hpt_slice-eco1,exceptions,7
hpt_slice-eco1,hold_slack_ns,0.009092
hpt_slice-eco1,period_ns,0.892857
hpt_slice-eco1,power_mw,29.4397
hpt_slice-eco1,setup_slack_ns,0.049764
hpt_slice-eco1,synth_cells,31353
hpt_slice-eco1,timed_endpoints,34536
hpt_slice-eco1,wire_length_um,243969
hpt_slice-lp,bench_cpl_per_kcycle,500
hpt_slice-lp,bench_cycles,147096
hpt_slice-lp,bench_drain_lookup_latency_max,9
hpt_slice-lp,bench_drain_power_down_cycles,30449
hpt_slice-lp,bench_power_window_end_ns,118879
hpt_slice-lp,bench_power_window_start_ns,115311
hpt_slice-lp,cell_area_um2,5088.89
hpt_slice-lp,core_area_um2,12518.7
hpt_slice-lp,die_area_um2,12518.7
hpt_slice-lp,excepted_endpoints,0
hpt_slice-lp,exceptions,7
hpt_slice-lp,hold_slack_ns,0.009498
hpt_slice-lp,period_ns,0.892857
hpt_slice-lp,power_mw,22.7526
hpt_slice-lp,setup_slack_ns,0.053242
hpt_slice-lp,synth_cells,31492
hpt_slice-lp,timed_endpoints,35451
hpt_slice-lp,wire_length_um,229495
hpt_top,bench_cpl_per_kcycle,500
hpt_top,bench_cycles,147096
hpt_top,bench_power_window_end_ns,118879
hpt_top,bench_power_window_start_ns,115311
hpt_top,cell_area_um2,6161
hpt_top,core_area_um2,136267
hpt_top,die_area_um2,136267
hpt_top,excepted_endpoints,28259
hpt_top,exceptions,36
hpt_top,hold_slack_ns,0.010887
hpt_top,max_delays_ns,35.8929
hpt_top,multicycles,3
hpt_top,period_ns,0.892857
hpt_top,power_mw,290.484
hpt_top,setup_slack_ns,0.033414
hpt_top,synth_cells,35922
hpt_top,timed_endpoints,71591
hpt_top,wire_length_um,314567
hpt_top-eco1,bench_cpl_per_kcycle,500
hpt_top-eco1,bench_cycles,147096
hpt_top-eco1,bench_drain_lookup_latency_max,9
hpt_top-eco1,bench_drain_power_down_cycles,30444
hpt_top-eco1,bench_power_window_end_ns,118879
hpt_top-eco1,bench_power_window_start_ns,115311
hpt_top-eco1,cell_area_um2,6161
hpt_top-eco1,core_area_um2,136267
hpt_top-eco1,die_area_um2,136267
hpt_top-eco1,excepted_endpoints,28259
hpt_top-eco1,exceptions,36
hpt_top-eco1,hold_slack_ns,0.010887
hpt_top-eco1,max_delays_ns,35.8929
hpt_top-eco1,multicycles,3
hpt_top-eco1,period_ns,0.892857
hpt_top-eco1,power_mw,291.566
hpt_top-eco1,setup_slack_ns,0.030224
hpt_top-eco1,synth_cells,35860
hpt_top-eco1,timed_endpoints,71591
hpt_top-eco1,wire_length_um,314567
hpt_top-lp,bench_cpl_per_kcycle,500
hpt_top-lp,bench_cycles,147096
hpt_top-lp,bench_drain_lookup_latency_max,9
hpt_top-lp,bench_drain_power_down_cycles,30449
hpt_top-lp,bench_power_window_end_ns,118879
hpt_top-lp,bench_power_window_start_ns,115311
hpt_top-lp,cell_area_um2,6161
hpt_top-lp,core_area_um2,136267
hpt_top-lp,die_area_um2,136267
hpt_top-lp,excepted_endpoints,28259
hpt_top-lp,exceptions,36
hpt_top-lp,hold_slack_ns,0.010887
hpt_top-lp,max_delays_ns,35.8929
hpt_top-lp,multicycles,3
hpt_top-lp,period_ns,0.892857
hpt_top-lp,power_mw,238.062
hpt_top-lp,setup_slack_ns,0.043434
hpt_top-lp,synth_cells,36143
hpt_top-lp,timed_endpoints,71591
hpt_top-lp,wire_length_um,314567
