name,figure,value
iecc,bench_fc_handshake_ck_lo_cycles,10
iecc,bench_hit_latency_cycles,5
iecc,bench_rate_switch_round_trips,10
iecc,bench_seq_read_beats_per_18,16
iecc,cell_area_um2,5762.58
iecc,core_area_um2,19567.1
iecc,die_area_um2,20901.1
iecc,excepted_endpoints,502
iecc,exceptions,37
iecc,hold_slack_ns,0.014379
iecc,max_delays_ns,1
iecc,period_ns,1.06667
iecc,power_mw,38.871
iecc,setup_slack_ns,0.173303
iecc,synth_cells,30146
iecc,timed_endpoints,56604
iecc,wire_length_um,383364
iecc_8533,bench_fc_handshake_ck_lo_cycles,10
iecc_8533,bench_hit_latency_cycles,5
iecc_8533,bench_rate_switch_round_trips,10
iecc_8533,bench_seq_read_beats_per_18,16
iecc_8533,cell_area_um2,5762.58
iecc_8533,core_area_um2,19567.1
iecc_8533,die_area_um2,20901.1
iecc_8533,excepted_endpoints,502
iecc_8533,exceptions,37
iecc_8533,hold_slack_ns,0.014379
iecc_8533,max_delays_ns,0.9
iecc_8533,period_ns,0.9375
iecc_8533,power_mw,44.019
iecc_8533,setup_slack_ns,0.063807
iecc_8533,synth_cells,30146
iecc_8533,timed_endpoints,56604
iecc_8533,wire_length_um,383364
