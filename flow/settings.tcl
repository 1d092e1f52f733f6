# floorplan
set utilization 0.52
set aspect_ratio 1.6
# A margin of 1 um keeps the core at 52% utilization inside the die goal of
# 33,800 um2, where 2 um needed about 34,200 um2.
set core_margin 1.0
set edge_band 8.0
set macro_halo 2.0
set site asap7sc7p5t

# macros, found by master and name
set descriptor_cache_master fakeram_256x128
set queue_state_master fakeregfile_128x64
set queue_state_pattern *queue_state*
set staging_master fakeregfile_128x64
set staging_pattern *staging*
set command_queue_master fakeregfile_64x64
set record_master fakeram_256x64

# widths in um of the logic kept beside the macros, west to east
set ingress_width 18.0
set west_channel 11.0
set splitter_width 12.0
set lane_channel 5.0
set block_gap 8.0
set orderer_width 12.0
set egress_width 16.0
set row_gap 12.0

# pins, at least three tracks apart on each layer
set west_east_layers {M4 M6}
set north_south_layers {M5 M7}
set pin_spacing_tracks 3
set passthrough_window 90.0

# taps and grid
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# scan
set max_chain_length 800
set chain_count 20
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.62
set port_buffer BUFx3_ASAP7_75t_R

# Liberty gives the tie cells no limits, so the bounds come from their 2-fin
# output device, 7.8 kohm at SS (1.5 times the pull-up of INVx1_ASAP7_75t_L by
# its transition table). With each pin within 25 um of its tie, a neighbour
# along the whole net couples under a quarter of VDD onto it even when it
# holds a single 5 fF macro pin, and 16 pins with their wire (89 fF) settle
# with a time constant of 0.69 ns, under one clk_rx period.
set tie_max_fanout 16
set tie_max_distance 25.0

# power grid straps: layer width spacing pitch offset, in um
set rail_width 0.018
set core_straps {
  M5 0.12 0.072 2.7 0.3
  M6 0.288 0.096 5.4 0.513
  M7 0.544 0.4 10.0 5.0
  M8 2.0 1.0 6.0 2.0
  M9 2.0 1.0 6.0 2.0
}
set macro_straps {
  M7 0.544 0.4 4.0 0.5
}
