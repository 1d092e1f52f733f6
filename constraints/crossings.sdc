# The bounds are the periods of constraints/clocks.sdc, which follow the grade.
#
# clk_rx and clk_pcie are asynchronous and meet only at Gray pointers and
# synchronized flags. Bound their paths by the shorter period (clk_rx's in
# both grades) so that a
# pointer's bits stay within one sampling edge, and drop hold.
set_max_delay -ignore_clock_latency $rx_period -from [get_clocks clk_rx] -to [get_clocks clk_pcie]
set_max_delay -ignore_clock_latency $rx_period -from [get_clocks clk_pcie] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_pcie]
set_false_path -hold -from [get_clocks clk_pcie] -to [get_clocks clk_rx]

# clk_cfg is asynchronous to clk_pcie. The configuration copy and the event
# counters cross through synchronizers and held words, bounded by the clk_pcie
# period.
if {$mode eq "func"} {
  set_max_delay -ignore_clock_latency $pcie_period -from [get_clocks clk_cfg] -to [get_clocks clk_pcie]
  set_max_delay -ignore_clock_latency $pcie_period -from [get_clocks clk_pcie] -to [get_clocks clk_cfg]
  set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_pcie]
  set_false_path -hold -from [get_clocks clk_pcie] -to [get_clocks clk_cfg]
}

# scan_clk is asynchronous to the functional clocks. It meets them at the
# capture triggers of the clock controllers, which are synchronized, at the
# scan ports, and in capture between clk_cfg's domain and the fast ones.
set_max_delay -ignore_clock_latency $rx_period -from [get_clocks scan_clk] -to [get_clocks clk_rx]
set_max_delay -ignore_clock_latency $rx_period -from [get_clocks clk_rx] -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency $pcie_period -from [get_clocks scan_clk] -to [get_clocks clk_pcie]
set_max_delay -ignore_clock_latency $pcie_period -from [get_clocks clk_pcie] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_pcie]
set_false_path -hold -from [get_clocks clk_pcie] -to [get_clocks scan_clk]

# In the functional mode clk_cfg's chain meets scan_clk only at its scan
# ports, which are bounded below, so only hold is dropped.
if {$mode eq "func"} {
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_cfg]
  set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks scan_clk]
}

# The resets are asserted asynchronously. Each is bounded by its domain's
# period up to the reset synchronizer (and in test modes up to every register
# of the domain), with no removal check. In the test modes the tester keeps
# them still through a capture and clear of the edges that clock their domain.
set_max_delay -ignore_clock_latency $rx_period -from [get_ports rst_rx_n]
set_max_delay -ignore_clock_latency $pcie_period -from [get_ports rst_pcie_n]
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_rx_n rst_pcie_n rst_cfg_n}]

# In the test modes a reset pin also reaches its domain's ready and valid
# outputs and rdc_n_data straight through their reset masks. These paths take
# the clk_cfg period, the longest reset bound, which the tester's 2.0 ns
# before every scan_clk edge covers, in place of the domain's own period.
if {$mode ne "func"} {
  set masked_outputs [get_ports {rx_seg_tready rx_desc_tready rx_dreq_valid pw_valid fl_req_valid cr_valid
    csr_awready csr_wready csr_arready csr_bvalid csr_rvalid rdc_n_data*}]
  set_max_delay -ignore_clock_latency $cfg_period -from [get_ports {rst_rx_n rst_pcie_n rst_cfg_n}] -to $masked_outputs
}

# test_two_pulses is set before a capture and held, so it is bounded by one
# clk_rx period into both controllers, with no hold check.
set_max_delay -ignore_clock_latency $rx_period -from [get_ports test_two_pulses]
set_false_path -hold -from [get_ports test_two_pulses]

# Outside shift the scan flip-flops take their functional inputs and scan_in
# is held. scan_out is read only in shift, which starts at least one scan
# period after the last capture pulse has reached the registers. Their paths
# into and out of the fast domains get the scan period as bound.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*]
  set_max_delay -ignore_clock_latency 10000 -to [get_ports scan_out*]
}
