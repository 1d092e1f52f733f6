set mode func

# functional mode: both controllers and the configuration mux pass the port clocks
set_case_analysis 0 [get_ports test_mode]
# scan muxes of the flip-flops select functional data
set_case_analysis 0 [get_ports scan_en]
# test_mode shuts the scan gates of the controllers and the mux. Their outputs
# are held too, because a timer that does not look through the gate's latch
# would otherwise clock every domain with scan_clk as well.
set_case_analysis 0 [get_pins *.u_scan_gate.u_icg/GCLK]

source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
