name,figure,value
fec_decoder,bench_coded_gbps,43.202
fec_decoder,bench_decoder_occupancy_pct_0,75
fec_decoder,bench_decoder_occupancy_pct_1,75
fec_decoder,bench_decoder_occupancy_pct_2,75
fec_decoder,bench_decoder_occupancy_pct_3,75
fec_decoder,bench_decoder_occupancy_pct_4,75
fec_decoder,bench_decoder_occupancy_pct_5,75
fec_decoder,bench_decoder_occupancy_pct_6,75
fec_decoder,bench_decoder_occupancy_pct_7,75
fec_decoder,bench_turnaround_cycles,40
fec_decoder,cell_area_um2,12833.6
fec_decoder,core_area_um2,19972.7
fec_decoder,die_area_um2,20682.6
fec_decoder,excepted_endpoints,32
fec_decoder,exceptions,5
fec_decoder,hold_slack_ns,0.00929
fec_decoder,period_ns,0.7407
fec_decoder,power_mw,22.2661
fec_decoder,setup_slack_ns,0.023968
fec_decoder,synth_cells,76579
fec_decoder,timed_endpoints,69050
fec_decoder,wire_length_um,609785
fec_pool,bench_coded_gbps,43.202
fec_pool,bench_decoder_occupancy_pct_0,75
fec_pool,bench_decoder_occupancy_pct_1,75
fec_pool,bench_decoder_occupancy_pct_2,75
fec_pool,bench_decoder_occupancy_pct_3,75
fec_pool,bench_decoder_occupancy_pct_4,75
fec_pool,bench_decoder_occupancy_pct_5,75
fec_pool,bench_decoder_occupancy_pct_6,75
fec_pool,bench_decoder_occupancy_pct_7,75
fec_pool,bench_turnaround_cycles,40
fec_pool,cell_area_um2,3009.12
fec_pool,core_area_um2,166146
fec_pool,die_area_um2,167959
fec_pool,excepted_endpoints,6738
fec_pool,exceptions,11
fec_pool,hold_slack_ns,0.006068
fec_pool,max_delays_ns,10.7407
fec_pool,period_ns,0.7407
fec_pool,power_mw,148.436
fec_pool,setup_slack_ns,0.028514
fec_pool,synth_cells,13050
fec_pool,timed_endpoints,20460
fec_pool,wire_length_um,291338
fec_window,bench_coded_gbps,43.202
fec_window,bench_decoder_occupancy_pct_0,75
fec_window,bench_decoder_occupancy_pct_1,75
fec_window,bench_decoder_occupancy_pct_2,75
fec_window,bench_decoder_occupancy_pct_3,75
fec_window,bench_decoder_occupancy_pct_4,75
fec_window,bench_decoder_occupancy_pct_5,75
fec_window,bench_decoder_occupancy_pct_6,75
fec_window,bench_decoder_occupancy_pct_7,75
fec_window,bench_turnaround_cycles,40
fec_window,cell_area_um2,9290.45
fec_window,core_area_um2,20342.9
fec_window,die_area_um2,21021.3
fec_window,excepted_endpoints,24
fec_window,exceptions,5
fec_window,hold_slack_ns,0.003859
fec_window,period_ns,0.7407
fec_window,power_mw,50.9806
fec_window,setup_slack_ns,0.008779
fec_window,synth_cells,41952
fec_window,timed_endpoints,70770
fec_window,wire_length_um,763015
