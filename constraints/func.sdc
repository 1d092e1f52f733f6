set mode func

# functional mode: both controllers and the configuration mux pass the port clocks
set_case_analysis 0 [get_ports test_mode]
# scan muxes of the flip-flops select functional data
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
