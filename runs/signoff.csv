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
dpd_channel_eco1,bench_corr_cycles,4102
dpd_channel_eco1,bench_latency_cycles,12
dpd_channel_eco1,bench_peak_from_ns,3506
dpd_channel_eco1,bench_peak_to_ns,6738
dpd_channel_eco1,bench_samples_per_clock,4
dpd_channel_eco1,cell_area_um2,3952.58
dpd_channel_eco1,core_area_um2,12515.3
dpd_channel_eco1,die_area_um2,14192.8
dpd_channel_eco1,excepted_endpoints,0
dpd_channel_eco1,exceptions,4
dpd_channel_eco1,hold_slack_ns,0.011945
dpd_channel_eco1,period_ns,0.8138
dpd_channel_eco1,power_mw,23.7202
dpd_channel_eco1,setup_slack_ns,0.016035
dpd_channel_eco1,synth_cells,22842
dpd_channel_eco1,timed_endpoints,18960
dpd_channel_eco1,wire_length_um,120396
dpd_channel_eco2,bench_corr_cycles,4102
dpd_channel_eco2,bench_latency_cycles,12
dpd_channel_eco2,bench_peak_from_ns,3506
dpd_channel_eco2,bench_peak_to_ns,6738
dpd_channel_eco2,bench_samples_per_clock,4
dpd_channel_eco2,cell_area_um2,3760.69
dpd_channel_eco2,core_area_um2,12515.3
dpd_channel_eco2,die_area_um2,14192.8
dpd_channel_eco2,excepted_endpoints,0
dpd_channel_eco2,exceptions,4
dpd_channel_eco2,hold_slack_ns,0.008105
dpd_channel_eco2,period_ns,0.8138
dpd_channel_eco2,power_mw,20.9177
dpd_channel_eco2,setup_slack_ns,0.019999
dpd_channel_eco2,synth_cells,21910
dpd_channel_eco2,timed_endpoints,18994
dpd_channel_eco2,wire_length_um,112044
dpd_channel_grade2,bench_corr_cycles,4102
dpd_channel_grade2,bench_latency_cycles,12
dpd_channel_grade2,bench_peak_from_ns,3474
dpd_channel_grade2,bench_peak_to_ns,6178
dpd_channel_grade2,bench_samples_per_clock,4
dpd_channel_grade2,cell_area_um2,4208.24
dpd_channel_grade2,core_area_um2,12515.3
dpd_channel_grade2,die_area_um2,14192.8
dpd_channel_grade2,excepted_endpoints,0
dpd_channel_grade2,exceptions,4
dpd_channel_grade2,hold_slack_ns,0.009984
dpd_channel_grade2,period_ns,0.6781
dpd_channel_grade2,power_mw,29.5414
dpd_channel_grade2,setup_slack_ns,0.018018
dpd_channel_grade2,synth_cells,25268
dpd_channel_grade2,timed_endpoints,18960
dpd_channel_grade2,wire_length_um,125137
dpd_channel_mb,bench_corr_cycles,4102
dpd_channel_mb,bench_latency_cycles,12
dpd_channel_mb,bench_peak_from_ns,3506
dpd_channel_mb,bench_peak_to_ns,6738
dpd_channel_mb,bench_samples_per_clock,4
dpd_channel_mb,cell_area_um2,3754.95
dpd_channel_mb,core_area_um2,15580.6
dpd_channel_mb,die_area_um2,15685.7
dpd_channel_mb,excepted_endpoints,0
dpd_channel_mb,exceptions,4
dpd_channel_mb,hold_slack_ns,0.007435
dpd_channel_mb,period_ns,0.8138
dpd_channel_mb,power_mw,23.5897
dpd_channel_mb,setup_slack_ns,0.019668
dpd_channel_mb,synth_cells,22098
dpd_channel_mb,timed_endpoints,19024
dpd_channel_mb,wire_length_um,116630
dpd_channel_revb,bench_corr_cycles,4102
dpd_channel_revb,bench_latency_cycles,12
dpd_channel_revb,bench_peak_from_ns,3506
dpd_channel_revb,bench_peak_to_ns,6738
dpd_channel_revb,bench_samples_per_clock,4
dpd_channel_revb,cell_area_um2,3760.69
dpd_channel_revb,core_area_um2,12515.3
dpd_channel_revb,die_area_um2,14192.8
dpd_channel_revb,excepted_endpoints,0
dpd_channel_revb,exceptions,4
dpd_channel_revb,hold_slack_ns,0.008105
dpd_channel_revb,period_ns,0.8138
dpd_channel_revb,power_mw,20.9136
dpd_channel_revb,setup_slack_ns,0.020001
dpd_channel_revb,synth_cells,21986
dpd_channel_revb,timed_endpoints,18992
dpd_channel_revb,wire_length_um,111566
dpd_top,bench_corr_cycles,4102
dpd_top,bench_latency_cycles,12
dpd_top,bench_peak_from_ns,3506
dpd_top,bench_peak_to_ns,6738
dpd_top,bench_samples_per_clock,4
dpd_top,cell_area_um2,3047.07
dpd_top,core_area_um2,87861.4
dpd_top,die_area_um2,88277.8
dpd_top,excepted_endpoints,340
dpd_top,exceptions,10
dpd_top,hold_slack_ns,0.012419
dpd_top,max_delays_ns,0.8138
dpd_top,period_ns,0.8138
dpd_top,power_mw,113.192
dpd_top,setup_slack_ns,0.036263
dpd_top,synth_cells,14989
dpd_top,timed_endpoints,15042
dpd_top,wire_length_um,343203
dpd_top_eco1,bench_corr_cycles,4102
dpd_top_eco1,bench_latency_cycles,12
dpd_top_eco1,bench_peak_from_ns,3506
dpd_top_eco1,bench_peak_to_ns,6738
dpd_top_eco1,bench_samples_per_clock,4
dpd_top_eco1,cell_area_um2,3047.07
dpd_top_eco1,core_area_um2,87861.4
dpd_top_eco1,die_area_um2,88277.8
dpd_top_eco1,excepted_endpoints,340
dpd_top_eco1,exceptions,10
dpd_top_eco1,hold_slack_ns,0.012418
dpd_top_eco1,max_delays_ns,0.8138
dpd_top_eco1,period_ns,0.8138
dpd_top_eco1,power_mw,113.192
dpd_top_eco1,setup_slack_ns,0.036263
dpd_top_eco1,synth_cells,14989
dpd_top_eco1,timed_endpoints,15042
dpd_top_eco1,wire_length_um,343203
dpd_top_eco2,bench_corr_cycles,4102
dpd_top_eco2,bench_latency_cycles,12
dpd_top_eco2,bench_peak_from_ns,3506
dpd_top_eco2,bench_peak_to_ns,6738
dpd_top_eco2,bench_samples_per_clock,4
dpd_top_eco2,cell_area_um2,2890.44
dpd_top_eco2,core_area_um2,87861.4
dpd_top_eco2,die_area_um2,88277.8
dpd_top_eco2,excepted_endpoints,340
dpd_top_eco2,exceptions,10
dpd_top_eco2,hold_slack_ns,0.005837
dpd_top_eco2,max_delays_ns,0.8138
dpd_top_eco2,period_ns,0.8138
dpd_top_eco2,power_mw,112.759
dpd_top_eco2,setup_slack_ns,0.022061
dpd_top_eco2,synth_cells,14598
dpd_top_eco2,timed_endpoints,15056
dpd_top_eco2,wire_length_um,349711
dpd_top_grade2,bench_corr_cycles,4102
dpd_top_grade2,bench_latency_cycles,12
dpd_top_grade2,bench_peak_from_ns,3474
dpd_top_grade2,bench_peak_to_ns,6178
dpd_top_grade2,bench_samples_per_clock,4
dpd_top_grade2,cell_area_um2,3250.42
dpd_top_grade2,core_area_um2,87861.4
dpd_top_grade2,die_area_um2,88277.8
dpd_top_grade2,excepted_endpoints,340
dpd_top_grade2,exceptions,10
dpd_top_grade2,hold_slack_ns,0.001951
dpd_top_grade2,max_delays_ns,0.6781
dpd_top_grade2,period_ns,0.6781
dpd_top_grade2,power_mw,140.714
dpd_top_grade2,setup_slack_ns,0.001897
dpd_top_grade2,synth_cells,16209
dpd_top_grade2,timed_endpoints,15042
dpd_top_grade2,wire_length_um,339992
dpd_top_grade2_regport,bench_corr_cycles,4102
dpd_top_grade2_regport,bench_latency_cycles,12
dpd_top_grade2_regport,bench_peak_from_ns,3474
dpd_top_grade2_regport,bench_peak_to_ns,6178
dpd_top_grade2_regport,bench_samples_per_clock,4
dpd_top_grade2_regport,cell_area_um2,3251.02
dpd_top_grade2_regport,core_area_um2,87861.4
dpd_top_grade2_regport,die_area_um2,88277.8
dpd_top_grade2_regport,excepted_endpoints,340
dpd_top_grade2_regport,exceptions,10
dpd_top_grade2_regport,hold_slack_ns,0.001744
dpd_top_grade2_regport,max_delays_ns,0.6781
dpd_top_grade2_regport,period_ns,0.6781
dpd_top_grade2_regport,power_mw,140.715
dpd_top_grade2_regport,setup_slack_ns,0.001968
dpd_top_grade2_regport,synth_cells,16176
dpd_top_grade2_regport,timed_endpoints,15046
dpd_top_grade2_regport,wire_length_um,340406
dpd_top_mb,bench_corr_cycles,4102
dpd_top_mb,bench_latency_cycles,12
dpd_top_mb,bench_peak_from_ns,3506
dpd_top_mb,bench_peak_to_ns,6738
dpd_top_mb,bench_samples_per_clock,4
dpd_top_mb,cell_area_um2,2931.72
dpd_top_mb,core_area_um2,95279.7
dpd_top_mb,die_area_um2,95714.8
dpd_top_mb,excepted_endpoints,340
dpd_top_mb,exceptions,10
dpd_top_mb,hold_slack_ns,0.007274
dpd_top_mb,max_delays_ns,0.8138
dpd_top_mb,period_ns,0.8138
dpd_top_mb,power_mw,111.318
dpd_top_mb,setup_slack_ns,0.032573
dpd_top_mb,synth_cells,14675
dpd_top_mb,timed_endpoints,15052
dpd_top_mb,wire_length_um,369139
dpd_top_revb,bench_corr_cycles,4102
dpd_top_revb,bench_latency_cycles,12
dpd_top_revb,bench_peak_from_ns,3506
dpd_top_revb,bench_peak_to_ns,6738
dpd_top_revb,bench_samples_per_clock,4
dpd_top_revb,cell_area_um2,2890.44
dpd_top_revb,core_area_um2,87861.4
dpd_top_revb,die_area_um2,88277.8
dpd_top_revb,excepted_endpoints,340
dpd_top_revb,exceptions,10
dpd_top_revb,hold_slack_ns,0.005954
dpd_top_revb,max_delays_ns,0.8138
dpd_top_revb,period_ns,0.8138
dpd_top_revb,power_mw,112.759
dpd_top_revb,setup_slack_ns,0.021911
dpd_top_revb,synth_cells,14695
dpd_top_revb,timed_endpoints,15056
dpd_top_revb,wire_length_um,349188
