name,figure,value
mll_flit-final,bench_deskew48_rx_flits_per_kcycle,491
mll_flit-final,bench_deskew48_tx_flits_per_kcycle,484
mll_flit-final,bench_envelope_rx_flits_per_kcycle,1000
mll_flit-final,bench_envelope_tx_flits_per_kcycle,1000
mll_flit-final,bench_full_rx_flits_per_kcycle,1000
mll_flit-final,bench_full_tx_flits_per_kcycle,1000
mll_flit-final,bench_half_rx_flits_per_kcycle,500
mll_flit-final,bench_half_tx_flits_per_kcycle,500
mll_flit-final,bench_offsets0_rx_latency_cycles,7
mll_flit-final,bench_offsets0_tx_latency_cycles,6
mll_flit-final,bench_offsets1_rx_latency_cycles,7
mll_flit-final,bench_offsets1_tx_latency_cycles,6
mll_flit-final,bench_offsets2_rx_latency_cycles,7
mll_flit-final,bench_offsets2_tx_latency_cycles,6
mll_flit-final,bench_offsets3_rx_latency_cycles,7
mll_flit-final,bench_offsets3_tx_latency_cycles,6
mll_flit-final,bench_rx_latency_cycles,7
mll_flit-final,bench_tx_latency_cycles,6
mll_flit-final,cell_area_um2,2680.65
mll_flit-final,core_area_um2,10284.8
mll_flit-final,die_area_um2,10842.1
mll_flit-final,excepted_endpoints,0
mll_flit-final,exceptions,2
mll_flit-final,hold_slack_ns,0.007716
mll_flit-final,period_ns,1
mll_flit-final,power_mw,24.9627
mll_flit-final,setup_slack_ns,0.061965
mll_flit-final,synth_cells,12318
mll_flit-final,timed_endpoints,16852
mll_flit-final,wire_length_um,209826
mll_lane_pair-final,bench_deskew48_rx_flits_per_kcycle,491
mll_lane_pair-final,bench_deskew48_tx_flits_per_kcycle,484
mll_lane_pair-final,bench_envelope_rx_flits_per_kcycle,1000
mll_lane_pair-final,bench_envelope_tx_flits_per_kcycle,1000
mll_lane_pair-final,bench_full_rx_flits_per_kcycle,1000
mll_lane_pair-final,bench_full_tx_flits_per_kcycle,1000
mll_lane_pair-final,bench_half_rx_flits_per_kcycle,500
mll_lane_pair-final,bench_half_tx_flits_per_kcycle,500
mll_lane_pair-final,bench_offsets0_rx_latency_cycles,7
mll_lane_pair-final,bench_offsets0_tx_latency_cycles,6
mll_lane_pair-final,bench_offsets1_rx_latency_cycles,7
mll_lane_pair-final,bench_offsets1_tx_latency_cycles,6
mll_lane_pair-final,bench_offsets2_rx_latency_cycles,7
mll_lane_pair-final,bench_offsets2_tx_latency_cycles,6
mll_lane_pair-final,bench_offsets3_rx_latency_cycles,7
mll_lane_pair-final,bench_offsets3_tx_latency_cycles,6
mll_lane_pair-final,bench_rx_latency_cycles,7
mll_lane_pair-final,bench_tx_latency_cycles,6
mll_lane_pair-final,cell_area_um2,1436.82
mll_lane_pair-final,core_area_um2,3310.51
mll_lane_pair-final,die_area_um2,3602.22
mll_lane_pair-final,excepted_endpoints,0
mll_lane_pair-final,exceptions,2
mll_lane_pair-final,hold_slack_ns,0.002491
mll_lane_pair-final,period_ns,1
mll_lane_pair-final,power_mw,8.46442
mll_lane_pair-final,setup_slack_ns,0.001624
mll_lane_pair-final,synth_cells,7480
mll_lane_pair-final,timed_endpoints,9240
mll_lane_pair-final,wire_length_um,59550.7
mll_top-eco,aspect_ratio,2.89395
mll_top-eco,bench_deskew48_rx_flits_per_kcycle,491
mll_top-eco,bench_deskew48_tx_flits_per_kcycle,484
mll_top-eco,bench_envelope_rx_flits_per_kcycle,1000
mll_top-eco,bench_envelope_tx_flits_per_kcycle,1000
mll_top-eco,bench_full_rx_flits_per_kcycle,1000
mll_top-eco,bench_full_tx_flits_per_kcycle,1000
mll_top-eco,bench_half_rx_flits_per_kcycle,500
mll_top-eco,bench_half_tx_flits_per_kcycle,500
mll_top-eco,bench_offsets0_rx_latency_cycles,7
mll_top-eco,bench_offsets0_tx_latency_cycles,6
mll_top-eco,bench_offsets1_rx_latency_cycles,7
mll_top-eco,bench_offsets1_tx_latency_cycles,6
mll_top-eco,bench_offsets2_rx_latency_cycles,7
mll_top-eco,bench_offsets2_tx_latency_cycles,6
mll_top-eco,bench_offsets3_rx_latency_cycles,7
mll_top-eco,bench_offsets3_tx_latency_cycles,6
mll_top-eco,bench_rx_latency_cycles,7
mll_top-eco,bench_tx_latency_cycles,6
mll_top-eco,cell_area_um2,3085.16
mll_top-eco,core_area_um2,65361.7
mll_top-eco,die_area_um2,66633.3
mll_top-eco,excepted_endpoints,380
mll_top-eco,exceptions,16
mll_top-eco,hold_slack_ns,0.006471
mll_top-eco,max_delays_ns,11
mll_top-eco,period_ns,1
mll_top-eco,power_mw,113.432
mll_top-eco,setup_slack_ns,0.024268
mll_top-eco,synth_cells,10398
mll_top-eco,timed_endpoints,15280
mll_top-eco,wire_length_um,361234
mll_top-final,aspect_ratio,2.8968
mll_top-final,bench_deskew48_rx_flits_per_kcycle,491
mll_top-final,bench_deskew48_tx_flits_per_kcycle,484
mll_top-final,bench_envelope_rx_flits_per_kcycle,1000
mll_top-final,bench_envelope_tx_flits_per_kcycle,1000
mll_top-final,bench_full_rx_flits_per_kcycle,1000
mll_top-final,bench_full_tx_flits_per_kcycle,1000
mll_top-final,bench_half_rx_flits_per_kcycle,500
mll_top-final,bench_half_tx_flits_per_kcycle,500
mll_top-final,bench_offsets0_rx_latency_cycles,7
mll_top-final,bench_offsets0_tx_latency_cycles,6
mll_top-final,bench_offsets1_rx_latency_cycles,7
mll_top-final,bench_offsets1_tx_latency_cycles,6
mll_top-final,bench_offsets2_rx_latency_cycles,7
mll_top-final,bench_offsets2_tx_latency_cycles,6
mll_top-final,bench_offsets3_rx_latency_cycles,7
mll_top-final,bench_offsets3_tx_latency_cycles,6
mll_top-final,bench_rx_latency_cycles,7
mll_top-final,bench_tx_latency_cycles,6
mll_top-final,cell_area_um2,2834.12
mll_top-final,core_area_um2,65426.3
mll_top-final,die_area_um2,66698.8
mll_top-final,excepted_endpoints,380
mll_top-final,exceptions,16
mll_top-final,hold_slack_ns,0.005036
mll_top-final,max_delays_ns,11
mll_top-final,period_ns,1
mll_top-final,power_mw,68.1264
mll_top-final,setup_slack_ns,0.021914
mll_top-final,synth_cells,10789
mll_top-final,timed_endpoints,14696
mll_top-final,wire_length_um,359673
