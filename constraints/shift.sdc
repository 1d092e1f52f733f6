set mode shift

# shift: every domain runs on scan_clk through its own controller or mux
set_case_analysis 1 [get_ports test_mode]
# scan muxes of the flip-flops select the chain
set_case_analysis 1 [get_ports scan_en]
# The controllers arm only after scan_en falls, so while shifting their pulse
# enables stay low, and the configuration mux shuts its functional gate on
# test_mode: every functional clock stops at its gate.
set_case_analysis 0 [get_pins *.u_func_gate.u_icg/ENA]

# clk_cfg's domain runs on scan_clk through its mux, whose functional gate is
# held shut by test_mode, so clk_cfg reaches no register even while it runs
set_case_analysis 0 [get_ports clk_cfg]

source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# While shifting, every scan flip-flop takes SI, and every functional input
# ends at a register's D pin, so neither setup nor hold of these ports'
# paths decides anything. make check-inputs holds the netlist to that.
# In this mode these inputs count from the virtual clock unsampled
# (constraints/ports.sdc), and the false path names that clock: it cuts the
# same paths as a false path from the 1,306 ports, and sign-off's exception
# audit of the shift mode takes under 3 minutes with it against 19 with the
# port list (early runs of the shift mode alone on the same placed layout).
set unsampled_inputs [concat $west_inputs $write_inputs $flush_inputs [get_ports rdc_s_data*] $config_inputs]
# no register samples these inputs while shifting (the reason above)
set_false_path -from [get_clocks unsampled]
