name,figure,value
iecc,bench_fc_handshake_ck_lo_cycles,10
iecc,bench_hit_latency_cycles,5
iecc,bench_rate_switch_round_trips,10
iecc,bench_seq_read_beats_per_18,16
iecc,cell_area_um2,6249.85
iecc,core_area_um2,19567.1
iecc,die_area_um2,20901.1
iecc,excepted_endpoints,502
iecc,exceptions,37
iecc,hold_slack_ns,0.012573
iecc,max_delays_ns,1
iecc,period_ns,1.06667
iecc,power_mw,47.639
iecc,setup_slack_ns,0.051628
iecc,synth_cells,35004
iecc,timed_endpoints,55773
iecc,wire_length_um,404007
iecc-eco,bench_fc_handshake_ck_lo_cycles,10
iecc-eco,bench_hit_latency_cycles,5
iecc-eco,bench_rate_switch_round_trips,10
iecc-eco,bench_seq_read_beats_per_18,16
iecc-eco,cell_area_um2,6249.85
iecc-eco,core_area_um2,19567.1
iecc-eco,die_area_um2,20901.1
iecc-eco,excepted_endpoints,502
iecc-eco,exceptions,37
iecc-eco,hold_slack_ns,0.012573
iecc-eco,max_delays_ns,1
iecc-eco,period_ns,1.06667
iecc-eco,power_mw,47.6398
iecc-eco,setup_slack_ns,0.051628
iecc-eco,synth_cells,34865
iecc-eco,timed_endpoints,55773
iecc-eco,wire_length_um,404224
