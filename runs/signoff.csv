name,figure,value
elbaite_rbs,bench_beats_per_packet,24.45
elbaite_rbs,bench_first_beat_ns,16.53
elbaite_rbs,bench_rx_gbps,431.1
elbaite_rbs,cell_area_um2,10021.1
elbaite_rbs,core_area_um2,32201.8
elbaite_rbs,die_area_um2,33694.8
elbaite_rbs,excepted_endpoints,17213
elbaite_rbs,exceptions,37
elbaite_rbs,hold_slack_ns,0.002204
elbaite_rbs,max_delays_ns,13.499
elbaite_rbs,period_ns,0.833
elbaite_rbs,power_mw,188.277
elbaite_rbs,setup_slack_ns,0.056727
elbaite_rbs,synth_cells,50349
elbaite_rbs,timed_endpoints,97671
elbaite_rbs,wire_length_um,684298
