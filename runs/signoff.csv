name,figure,value
elbaite_rbs,bench_beats_per_packet,24.4
elbaite_rbs,bench_first_beat_ns,16.53
elbaite_rbs,bench_rx_gbps,498
elbaite_rbs,cell_area_um2,10324.9
elbaite_rbs,core_area_um2,32779.5
elbaite_rbs,die_area_um2,33528.1
elbaite_rbs,excepted_endpoints,76543
elbaite_rbs,exceptions,40
elbaite_rbs,hold_slack_ns,0.002381
elbaite_rbs,max_delays_ns,13.499
elbaite_rbs,period_ns,0.833
elbaite_rbs,power_mw,193.49
elbaite_rbs,setup_slack_ns,0.088872
elbaite_rbs,synth_cells,52706
elbaite_rbs,timed_endpoints,113481
elbaite_rbs,wire_length_um,706170
elbaite_rbs_fast,bench_beats_per_packet,24.41
elbaite_rbs_fast,bench_first_beat_ns,16.81
elbaite_rbs_fast,bench_rx_gbps,461.7
elbaite_rbs_fast,cell_area_um2,10324.9
elbaite_rbs_fast,core_area_um2,32779.5
elbaite_rbs_fast,die_area_um2,33528.1
elbaite_rbs_fast,excepted_endpoints,76543
elbaite_rbs_fast,exceptions,40
elbaite_rbs_fast,hold_slack_ns,0.002381
elbaite_rbs_fast,max_delays_ns,13.307
elbaite_rbs_fast,period_ns,0.769
elbaite_rbs_fast,power_mw,193.488
elbaite_rbs_fast,setup_slack_ns,0.024872
elbaite_rbs_fast,synth_cells,52706
elbaite_rbs_fast,timed_endpoints,113481
elbaite_rbs_fast,wire_length_um,706170
