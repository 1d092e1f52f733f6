# Pins by interface side. The pass-through pins stand fixed in a window in the
# middle of the north and south edges, and the other north pins keep out of
# it by a whole micron, since the pin placer keeps its spacing from the pins
# it places but not from the fixed ones. Scan ports go to the side of the
# window where their chain lies.
proc place_interface_pins {window_low window_high west_scan_ports east_scan_ports} {
  set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set west_north "top:0-[expr {int(floor($window_low)) - 1}]"
  set east_north "top:[expr {int(ceil($window_high)) + 1}]-[expr {int($die_width)}]"
  clear_io_pin_constraints
  set_io_pin_constraint -pin_names [get_ports {rx_*}] -region left:*
  set_io_pin_constraint -pin_names [get_ports {pw_* fl_* cr_*}] -region right:*
  set_io_pin_constraint -pin_names [concat [get_ports {csr_* clk_cfg rst_cfg_n clk_rx rst_rx_n}] $west_scan_ports] -region $west_north
  set_io_pin_constraint -pin_names [concat [get_ports {clk_pcie rst_pcie_n scan_clk scan_en test_*}] $east_scan_ports] -region $east_north
  place_pins -hor_layers $::west_east_layers -ver_layers $::north_south_layers \
    -min_distance $::pin_spacing_tracks -min_distance_in_tracks -corner_avoidance $::edge_band
}
