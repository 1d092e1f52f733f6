# Speed grade, base or fast (the specification, section Speed grades). Every
# period and every bound derived from one follows it: the crossings'
# set_max_delay values come from these periods. The flow builds the one
# layout with the fast grade, and sign-off judges it at both.
if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  error "constraints: GRADE is not set (base or fast)"
}
switch -- $grade {
  base { set rx_period 833; set cfg_period 1666 }
  fast { set rx_period 769; set cfg_period 1538 }
  default { error "constraints: unknown GRADE '$grade' (base or fast)" }
}
# clk_pcie is the PCIe controller's clock, the same in both grades
set pcie_period 1000

# clk_rx
create_clock -name clk_rx -period $rx_period [get_ports clk_rx]
set_clock_uncertainty -setup 25 [get_clocks clk_rx]
set_clock_uncertainty -hold 10 [get_clocks clk_rx]

# clk_pcie
create_clock -name clk_pcie -period $pcie_period [get_ports clk_pcie]
set_clock_uncertainty -setup 30 [get_clocks clk_pcie]
set_clock_uncertainty -hold 10 [get_clocks clk_pcie]

# clk_cfg, rising on every second rising edge of clk_rx
if {$mode eq "func"} {
  create_clock -name clk_cfg -period $cfg_period -waveform [list 0 $rx_period] [get_ports clk_cfg]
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
