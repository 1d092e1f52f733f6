set mode capture

# capture: the controllers pass functional-rate pulses, clk_cfg's domain runs on scan_clk
set_case_analysis 1 [get_ports test_mode]
# scan muxes of the flip-flops select functional data
set_case_analysis 0 [get_ports scan_en]

# clk_cfg's domain runs on scan_clk through its mux, whose functional gate is
# held shut by test_mode, so clk_cfg reaches no register even while it runs
set_case_analysis 0 [get_ports clk_cfg]

source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
