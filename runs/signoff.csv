name,figure,value
elbaite_rbs,bench_beats_per_packet,24.45
elbaite_rbs,bench_first_beat_ns,16.53
elbaite_rbs,bench_rx_gbps,431.1
elbaite_rbs,cell_area_um2,10731
elbaite_rbs,core_area_um2,32232.3
elbaite_rbs,die_area_um2,33726.2
elbaite_rbs,excepted_endpoints,13684
elbaite_rbs,exceptions,36
elbaite_rbs,hold_slack_ns,0.008054
elbaite_rbs,max_delays_ns,13.499
elbaite_rbs,period_ns,0.833
elbaite_rbs,power_mw,244.435
elbaite_rbs,setup_slack_ns,0.022097
elbaite_rbs,synth_cells,49488
elbaite_rbs,timed_endpoints,99313
elbaite_rbs,wire_length_um,720685
