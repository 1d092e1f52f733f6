# domain clock of each interface in this mode
if {$mode eq "shift"} {
  set rx_clock scan_clk
  set pcie_clock scan_clk
} else {
  set rx_clock clk_rx
  set pcie_clock clk_pcie
}
if {$mode eq "func"} {
  set cfg_clock clk_cfg
} else {
  set cfg_clock scan_clk
}

# drivers and loads of the neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_rx clk_pcie clk_cfg scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# the clock that each interface's inputs count from. While shifting no
# register samples the functional inputs (constraints/shift.sdc), so in the
# shift mode they count from the virtual clock unsampled, which the shift
# mode's false path names.
if {$mode eq "shift"} {
  set rx_inputs_from {-clock unsampled}
  set pcie_inputs_from {-clock unsampled}
  set cfg_inputs_from {-clock unsampled}
} else {
  set rx_inputs_from [at_mean_arrival $rx_clock]
  set pcie_inputs_from [at_mean_arrival $pcie_clock]
  set cfg_inputs_from [at_mean_arrival $cfg_clock]
}

# west, segments and descriptors
set west_inputs [get_ports {rx_seg_tvalid rx_seg_tdata* rx_seg_tkeep* rx_seg_tqueue* rx_seg_tsop rx_seg_teop rx_seg_tlen* rx_dreq_ready rx_desc_tvalid rx_desc_tqueue* rx_desc_tdata*}]
set west_outputs [get_ports {rx_seg_tready rx_dreq_valid rx_dreq_queue* rx_dreq_count* rx_desc_tready}]
set_input_delay {*}$rx_inputs_from -max 375 $west_inputs
set_input_delay {*}$rx_inputs_from -min 0 $west_inputs
set_output_delay {*}[at_mean_arrival $rx_clock] -max 335 $west_outputs
set_output_delay {*}[at_mean_arrival $rx_clock] -min 0 $west_outputs

# east, posted writes
set write_inputs [get_ports {pw_ready pw_gpu_ready*}]
set write_outputs [get_ports {pw_valid pw_sop pw_eop pw_hdr* pw_data* pw_be*}]
set_input_delay {*}$pcie_inputs_from -max 500 $write_inputs
set_input_delay {*}$pcie_inputs_from -min 0 $write_inputs
set_output_delay {*}[at_mean_arrival $pcie_clock] -max 500 $write_outputs
set_output_delay {*}[at_mean_arrival $pcie_clock] -min 0 $write_outputs

# east, flush reads and completion records
set flush_inputs [get_ports {fl_req_ready fl_cpl_valid fl_cpl_tag* fl_cpl_err cr_ready}]
set flush_outputs [get_ports {fl_req_valid fl_req_gpu* fl_req_tag* cr_valid cr_data*}]
set_input_delay {*}$pcie_inputs_from -max 400 $flush_inputs
set_input_delay {*}$pcie_inputs_from -min 0 $flush_inputs
set_output_delay {*}[at_mean_arrival $pcie_clock] -max 400 $flush_outputs
set_output_delay {*}[at_mean_arrival $pcie_clock] -min 0 $flush_outputs

# south to north, read-completion pass-through
set_input_delay {*}$pcie_inputs_from -max 500 [get_ports rdc_s_data*]
set_input_delay {*}$pcie_inputs_from -min 0 [get_ports rdc_s_data*]
set_output_delay {*}[at_mean_arrival $pcie_clock] -max 500 [get_ports rdc_n_data*]
set_output_delay {*}[at_mean_arrival $pcie_clock] -min 0 [get_ports rdc_n_data*]

# north, configuration
set config_inputs [get_ports {csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready csr_arvalid csr_araddr* csr_rready}]
set config_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp* csr_arready csr_rvalid csr_rdata* csr_rresp*}]
set_input_delay {*}$cfg_inputs_from -max 670 $config_inputs
set_input_delay {*}$cfg_inputs_from -min 0 $config_inputs
set_output_delay {*}[at_mean_arrival $cfg_clock] -max 670 $config_outputs
set_output_delay {*}[at_mean_arrival $cfg_clock] -min 0 $config_outputs

# north, scan chains
set_input_delay {*}[at_mean_arrival scan_clk] -max 2500 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival scan_clk] -max 2500 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_out*]

# scan enable, changed while scan_clk is low and at least 2.5 ns before its
# rising edge; the other modes hold it by case analysis
set_input_delay {*}[at_mean_arrival scan_clk] -max 7500 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival scan_clk] -min 5000 [get_ports scan_en]

# resets, asynchronous and bounded in the crossings
set_input_delay {*}[at_mean_arrival $rx_clock] 0 [get_ports rst_rx_n]
set_input_delay {*}[at_mean_arrival $pcie_clock] 0 [get_ports rst_pcie_n]
set_input_delay {*}[at_mean_arrival $cfg_clock] 0 [get_ports rst_cfg_n]

# static test inputs
set_input_delay {*}[at_mean_arrival scan_clk] 0 [get_ports test_two_pulses]
