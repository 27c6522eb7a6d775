name,figure,value
dpd_channel,bench_corr_cycles,4102
dpd_channel,bench_latency_cycles,12
dpd_channel,bench_peak_from_ns,3506
dpd_channel,bench_peak_to_ns,6738
dpd_channel,bench_samples_per_clock,4
dpd_channel,cell_area_um2,3941.09
dpd_channel,core_area_um2,12515.3
dpd_channel,die_area_um2,14192.8
dpd_channel,excepted_endpoints,0
dpd_channel,exceptions,4
dpd_channel,hold_slack_ns,0.01182
dpd_channel,period_ns,0.8138
dpd_channel,power_mw,23.6739
dpd_channel,setup_slack_ns,0.01646
dpd_channel,synth_cells,22898
dpd_channel,timed_endpoints,18912
dpd_channel,wire_length_um,118535
dpd_top,bench_corr_cycles,4102
dpd_top,bench_latency_cycles,12
dpd_top,bench_peak_from_ns,3506
dpd_top,bench_peak_to_ns,6738
dpd_top,bench_samples_per_clock,4
dpd_top,cell_area_um2,3077.6
dpd_top,core_area_um2,87861.4
dpd_top,die_area_um2,88277.8
dpd_top,excepted_endpoints,340
dpd_top,exceptions,10
dpd_top,hold_slack_ns,0.006323
dpd_top,max_delays_ns,0.8138
dpd_top,period_ns,0.8138
dpd_top,power_mw,113.361
dpd_top,setup_slack_ns,0.043111
dpd_top,synth_cells,14989
dpd_top,timed_endpoints,15042
dpd_top,wire_length_um,343834
