# clk_rx
create_clock -name clk_rx -period 833 [get_ports clk_rx]
set_clock_uncertainty -setup 25 [get_clocks clk_rx]
set_clock_uncertainty -hold 10 [get_clocks clk_rx]

# clk_pcie
create_clock -name clk_pcie -period 1000 [get_ports clk_pcie]
set_clock_uncertainty -setup 30 [get_clocks clk_pcie]
set_clock_uncertainty -hold 10 [get_clocks clk_pcie]

# clk_cfg, rising on every second rising edge of clk_rx
if {$mode eq "func"} {
  create_clock -name clk_cfg -period 1666 -waveform {0 833} [get_ports clk_cfg]
  set_clock_uncertainty -setup 50 [get_clocks clk_cfg]
  set_clock_uncertainty -hold 10 [get_clocks clk_cfg]
}

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift: a virtual clock that the functional inputs count from, since no
# register samples them while shifting (constraints/ports.sdc, shift.sdc),
# created after the real clocks are propagated, since it has no pin
if {$mode eq "shift"} {
  create_clock -name unsampled -period 10000
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the derate of the cells.
set macros [get_lib_cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
