name,figure,value
wels_rte,bench_first_read_cycles,18
wels_rte,bench_first_resend_cycles,12
wels_rte,bench_mixed_beats_per_cycle,0.9443
wels_rte,bench_new_beats_per_cycle,0.9999
wels_rte,bench_resend_beats_per_cycle,0.9998
wels_rte,bench_sack_blocks_per_cycle,0.5
wels_rte,cell_area_um2,17463.9
wels_rte,core_area_um2,60963.1
wels_rte,die_area_um2,63160.6
wels_rte,excepted_endpoints,6514
wels_rte,exceptions,14
wels_rte,hold_slack_ns,0.010509
wels_rte,max_delays_ns,9.69
wels_rte,period_ns,0.69
wels_rte,power_mw,156.532
wels_rte,setup_slack_ns,0.012493
wels_rte,synth_cells,87042
wels_rte,timed_endpoints,94896
wels_rte,wire_length_um,1.18467e+06
wels_rte-1.2,bench_first_read_cycles,18
wels_rte-1.2,bench_first_resend_cycles,12
wels_rte-1.2,bench_mixed_beats_per_cycle,0.9443
wels_rte-1.2,bench_new_beats_per_cycle,0.9999
wels_rte-1.2,bench_resend_beats_per_cycle,0.9998
wels_rte-1.2,bench_sack_blocks_per_cycle,0.5
wels_rte-1.2,cell_area_um2,16854.4
wels_rte-1.2,core_area_um2,60963.1
wels_rte-1.2,die_area_um2,63160.6
wels_rte-1.2,excepted_endpoints,6514
wels_rte-1.2,exceptions,14
wels_rte-1.2,hold_slack_ns,0.012016
wels_rte-1.2,max_delays_ns,9.69
wels_rte-1.2,period_ns,0.69
wels_rte-1.2,power_mw,149.38
wels_rte-1.2,setup_slack_ns,0.013313
wels_rte-1.2,synth_cells,87042
wels_rte-1.2,timed_endpoints,94896
wels_rte-1.2,wire_length_um,1.17636e+06
wels_rte-1.3,bench_first_read_cycles,18
wels_rte-1.3,bench_first_resend_cycles,12
wels_rte-1.3,bench_mixed_beats_per_cycle,0.9462
wels_rte-1.3,bench_new_beats_per_cycle,0.9999
wels_rte-1.3,bench_resend_beats_per_cycle,0.9998
wels_rte-1.3,bench_sack_blocks_per_cycle,0.5
wels_rte-1.3,cell_area_um2,17267.3
wels_rte-1.3,core_area_um2,60963.1
wels_rte-1.3,die_area_um2,63160.6
wels_rte-1.3,excepted_endpoints,6514
wels_rte-1.3,exceptions,14
wels_rte-1.3,hold_slack_ns,0.0119
wels_rte-1.3,max_delays_ns,9.666
wels_rte-1.3,period_ns,0.666
wels_rte-1.3,power_mw,154.169
wels_rte-1.3,setup_slack_ns,0.036009
wels_rte-1.3,synth_cells,86657
wels_rte-1.3,timed_endpoints,94896
wels_rte-1.3,wire_length_um,1.36431e+06
wels_rte-1.4,bench_first_read_cycles,18
wels_rte-1.4,bench_first_resend_cycles,12
wels_rte-1.4,bench_mixed_beats_per_cycle,0.9454
wels_rte-1.4,bench_new_beats_per_cycle,0.9999
wels_rte-1.4,bench_resend_beats_per_cycle,0.9921
wels_rte-1.4,bench_sack_blocks_per_cycle,0.5
wels_rte-1.4,cell_area_um2,19323.7
wels_rte-1.4,core_area_um2,60963.1
wels_rte-1.4,die_area_um2,63160.6
wels_rte-1.4,excepted_endpoints,6774
wels_rte-1.4,exceptions,14
wels_rte-1.4,hold_slack_ns,0.01202
wels_rte-1.4,max_delays_ns,9.666
wels_rte-1.4,period_ns,0.666
wels_rte-1.4,power_mw,155.481
wels_rte-1.4,setup_slack_ns,0.021858
wels_rte-1.4,synth_cells,94805
wels_rte-1.4,timed_endpoints,110116
wels_rte-1.4,wire_length_um,1.32386e+06
wels_rte-eco,bench_first_read_cycles,18
wels_rte-eco,bench_first_resend_cycles,12
wels_rte-eco,bench_mixed_beats_per_cycle,0.9443
wels_rte-eco,bench_new_beats_per_cycle,0.9999
wels_rte-eco,bench_resend_beats_per_cycle,0.9998
wels_rte-eco,bench_sack_blocks_per_cycle,0.5
wels_rte-eco,cell_area_um2,17473.2
wels_rte-eco,core_area_um2,60963.1
wels_rte-eco,die_area_um2,63160.6
wels_rte-eco,excepted_endpoints,6514
wels_rte-eco,exceptions,14
wels_rte-eco,hold_slack_ns,0.010509
wels_rte-eco,max_delays_ns,9.69
wels_rte-eco,period_ns,0.69
wels_rte-eco,power_mw,156.542
wels_rte-eco,setup_slack_ns,0.012636
wels_rte-eco,synth_cells,87042
wels_rte-eco,timed_endpoints,94896
wels_rte-eco,wire_length_um,1.18487e+06
