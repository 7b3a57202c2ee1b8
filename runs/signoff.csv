name,figure,value
iecc,bench_fc_handshake_ck_lo_cycles,10
iecc,bench_hit_latency_cycles,5
iecc,bench_rate_switch_round_trips,10
iecc,bench_seq_read_beats_per_18,16
iecc,bench_write_beats_per_cycle,1
iecc,cell_area_um2,6645.93
iecc,core_area_um2,19567.1
iecc,die_area_um2,20901.1
iecc,excepted_endpoints,496
iecc,exceptions,37
iecc,hold_slack_ns,0.014336
iecc,max_delays_ns,1
iecc,period_ns,1.06667
iecc,power_mw,48.1094
iecc,setup_slack_ns,0.169545
iecc,synth_cells,35221
iecc,timed_endpoints,63650
iecc,wire_length_um,420312
iecc_8533,bench_fc_handshake_ck_lo_cycles,10
iecc_8533,bench_hit_latency_cycles,5
iecc_8533,bench_rate_switch_round_trips,10
iecc_8533,bench_seq_read_beats_per_18,16
iecc_8533,bench_write_beats_per_cycle,1
iecc_8533,cell_area_um2,6645.93
iecc_8533,core_area_um2,19567.1
iecc_8533,die_area_um2,20901.1
iecc_8533,excepted_endpoints,496
iecc_8533,exceptions,37
iecc_8533,hold_slack_ns,0.014336
iecc_8533,max_delays_ns,0.9
iecc_8533,period_ns,0.9375
iecc_8533,power_mw,54.575
iecc_8533,setup_slack_ns,0.064353
iecc_8533,synth_cells,35221
iecc_8533,timed_endpoints,63650
iecc_8533,wire_length_um,420312
