set mode capture

# capture: the controllers pass functional-rate pulses, clk_cfg's domain runs on scan_clk
set_case_analysis 1 [get_ports test_mode]
# scan_en is timed here (constraints/ports.sdc). It is low from before the
# capture edge to the end of the capture, so the scan gates of the two
# controllers are shut. Their outputs are held for the same reason as in the
# functional mode: a timer that does not look through the gate's latch would
# clock the fast domains with scan_clk as well. The clk_cfg mux's scan gate
# stays open on test_mode.
set_case_analysis 0 [get_pins {u_rx_clock.u_scan_gate.u_icg/GCLK u_pcie_clock.u_scan_gate.u_icg/GCLK}]

# clk_cfg's domain runs on scan_clk through its mux, whose functional gate is
# held shut by test_mode, so clk_cfg reaches no register even while it runs
set_case_analysis 0 [get_ports clk_cfg]

source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# The fast pulses of a capture start at least three cycles of their clock
# after the scan_clk edge that first samples scan_en low (two synchronizer
# stages and the arming cycle of each controller), so a scan enable pin
# clocked by clk_rx or clk_pcie that has settled by that edge is settled for
# the first pulse. The bound is that edge, with no hold check across the
# asynchronous clocks.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks {clk_rx clk_pcie}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_rx clk_pcie}]
