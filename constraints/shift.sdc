set mode shift

# shift: every domain runs on scan_clk through its own controller or mux
set_case_analysis 1 [get_ports test_mode]
# scan muxes of the flip-flops select the chain
set_case_analysis 1 [get_ports scan_en]
# The controllers arm only after scan_en falls, so while shifting their pulse
# enables stay low, and the configuration mux shuts its functional gate on
# test_mode: every functional clock stops at its gate.
set_case_analysis 0 [get_pins *.u_func_gate.u_icg/ENA]

# clk_cfg's domain runs on scan_clk through its mux, and clk_cfg stands still
set_case_analysis 0 [get_ports clk_cfg]

source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
