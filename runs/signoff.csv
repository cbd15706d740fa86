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
mll_flit-final,cell_area_um2,2706.18
mll_flit-final,core_area_um2,10284.8
mll_flit-final,die_area_um2,10842.1
mll_flit-final,excepted_endpoints,0
mll_flit-final,exceptions,2
mll_flit-final,hold_slack_ns,0.005925
mll_flit-final,period_ns,1
mll_flit-final,power_mw,24.8266
mll_flit-final,setup_slack_ns,0.127161
mll_flit-final,synth_cells,12330
mll_flit-final,timed_endpoints,16852
mll_flit-final,wire_length_um,210752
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
mll_lane_pair-final,cell_area_um2,1426.19
mll_lane_pair-final,core_area_um2,3306.92
mll_lane_pair-final,die_area_um2,3598.4
mll_lane_pair-final,excepted_endpoints,0
mll_lane_pair-final,exceptions,2
mll_lane_pair-final,hold_slack_ns,0.002202
mll_lane_pair-final,period_ns,1
mll_lane_pair-final,power_mw,19.4592
mll_lane_pair-final,setup_slack_ns,0.002061
mll_lane_pair-final,synth_cells,7500
mll_lane_pair-final,timed_endpoints,9236
mll_lane_pair-final,wire_length_um,58695.4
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
mll_top-final,cell_area_um2,2725.57
mll_top-final,core_area_um2,55586.4
mll_top-final,die_area_um2,56706
mll_top-final,excepted_endpoints,380
mll_top-final,exceptions,16
mll_top-final,hold_slack_ns,0.005718
mll_top-final,max_delays_ns,11
mll_top-final,period_ns,1
mll_top-final,power_mw,112.119
mll_top-final,setup_slack_ns,0.034342
mll_top-final,synth_cells,10369
mll_top-final,timed_endpoints,15272
mll_top-final,wire_length_um,298777
