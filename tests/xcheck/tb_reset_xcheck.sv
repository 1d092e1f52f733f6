module tb_reset_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SAMPLE = 0.1;
  localparam realtime STOP_AFTER = 200.0;

  // The top-level testbench runs unchanged. This module reads only its port
  // signals, so it sees the design exactly as the testbench does.
  elbaite_rbs_tb bench ();

  bit rx_acted = 0;
  bit pcie_acted = 0;
  bit cfg_acted = 0;
  int rx_reset_edges = 0;
  int pcie_reset_edges = 0;
  int cfg_reset_edges = 0;
  string unknown[$];
  event first_unknown;

  function automatic void watch(string name, logic value);
    if (!$isunknown(value))
      return;
    foreach (unknown[i])
      if (unknown[i] == name)
        return;
    if (unknown.size() == 0)
      ->first_unknown;
    unknown.push_back(name);
    $display("XCHECK %0.3f ns: %s is unknown", $realtime, name);
  endfunction

  // Once an output is unknown the traffic behind it stalls, and the
  // testbench would only end at its watchdog. Stop a little later instead,
  // so that the other unknown outputs of that moment are still listed.
  initial begin
    @(first_unknown);
    #(STOP_AFTER);
    $finish;
  end

  // a domain counts as reset from the third edge with its reset low, as in the testbench

  always @(posedge bench.clk_rx) begin
    #(SAMPLE);
    rx_reset_edges = bench.rst_rx_n ? 0 : rx_reset_edges + 1;
    if (rx_reset_edges >= 3)
      rx_acted = 1;
    if (rx_acted) begin
      watch("rx_seg_tready", bench.rx_seg_tready);
      watch("rx_desc_tready", bench.rx_desc_tready);
      watch("rx_dreq_valid", bench.rx_dreq_valid);
    end
  end

  always @(posedge bench.clk_pcie) begin
    #(SAMPLE);
    pcie_reset_edges = bench.rst_pcie_n ? 0 : pcie_reset_edges + 1;
    if (pcie_reset_edges >= 3)
      pcie_acted = 1;
    if (pcie_acted) begin
      watch("pw_valid", bench.pw_valid);
      watch("pw_sop", bench.pw_sop);
      watch("pw_eop", bench.pw_eop);
      watch("fl_req_valid", bench.fl_req_valid);
      watch("cr_valid", bench.cr_valid);
    end
  end

  always @(posedge bench.clk_cfg) begin
    #(SAMPLE);
    cfg_reset_edges = bench.rst_cfg_n ? 0 : cfg_reset_edges + 1;
    if (cfg_reset_edges >= 3)
      cfg_acted = 1;
    if (cfg_acted) begin
      watch("csr_awready", bench.csr_awready);
      watch("csr_wready", bench.csr_wready);
      watch("csr_arready", bench.csr_arready);
      watch("csr_bvalid", bench.csr_bvalid);
      watch("csr_rvalid", bench.csr_rvalid);
    end
  end

  final begin
    string names;
    foreach (unknown[i])
      names = {names, (i == 0) ? "" : " ", unknown[i]};
    if (!rx_acted || !pcie_acted || !cfg_acted)
      $display("XCHECK ERROR the reset of a domain never acted (rx %0d, pcie %0d, cfg %0d)", rx_acted, pcie_acted,
               cfg_acted);
    else if (unknown.size() > 0)
      $display("XCHECK FAIL unknown after reset: %s", names);
    else
      $display("XCHECK PASS 13 control outputs known from reset to %0.3f ns", $realtime);
  end

endmodule
