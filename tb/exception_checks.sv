module exception_checks (
  input logic        scan_clk,
  input logic        test_mode,
  input logic        scan_en,
  input logic        test_two_pulses,
  input logic        rst_rx_n,
  input logic        rst_pcie_n,
  input logic        rst_cfg_n,
  input logic [19:0] scan_in
);
  timeunit 1ns;
  timeprecision 1ps;

  // A reset is bounded by at most 1,666 ps from its pin, without the 420 ps
  // of the domain's tree, and has no hold check. In the test modes it reaches
  // the registers directly, so it keeps this far from every edge that clocks
  // its domain.
  localparam realtime RESET_BEFORE_EDGE = 2.0;
  localparam realtime RESET_AFTER_EDGE = 1.0;

  // The second capture pulse comes at most five clk_pcie cycles after the
  // capture edge. The scan_out bound of 10 ns, output budget included, and
  // 420 ps of tree follow it before the tester may strobe scan_out.
  localparam realtime CAPTURE_TO_SHIFT = 15.5;

  // scan_en has an input budget of 5.0 to 7.5 ns after the scan_clk rising
  // edge, so it changes in the low phase and at least 2.5 ns before the next
  // rising edge. The first timestep's margin absorbs a change scheduled at
  // the falling edge itself.
  localparam realtime SCAN_EN_AFTER_EDGE = 5.0;
  localparam realtime SCAN_EN_BEFORE_EDGE = 2.5;
  localparam realtime SAME_TIME = 0.001;

  // the capture trigger of the clock controllers
  logic capture = 1'b0;

  realtime shift_edge = -1.0e6;
  realtime test_edge = -1.0e6;
  realtime capture_edge = -1.0e6;
  bit capture_unloaded = 1'b1;
  realtime rx_reset_change = -1.0e6;
  realtime pcie_reset_change = -1.0e6;
  realtime cfg_reset_change = -1.0e6;
  realtime scan_clk_rise = -1.0e6;
  realtime scan_en_change = -1.0e6;

  function automatic void violation(string check, string message);
    $display("BENCH FAIL at %0.3f ns: exception check %s: %s", $realtime, check, message);
    $error("%s: %s", check, message);
  endfunction

  // reset_clear_of_edge
  function automatic void reset_settled(string name, realtime change);
    if ($realtime - change < RESET_BEFORE_EDGE)
      violation("reset_clear_of_edge", $sformatf("%s changed %0.3f ns before a scan_clk edge that clocks its domain",
                                                 name, $realtime - change));
  endfunction

  function automatic void reset_moved(string name, realtime domain_edge);
    if ($realtime - domain_edge < RESET_AFTER_EDGE)
      violation("reset_clear_of_edge", $sformatf("%s changed %0.3f ns after a scan_clk edge that clocks its domain",
                                                 name, $realtime - domain_edge));
    if (capture)
      violation("reset_still_in_capture", $sformatf("%s changed during a capture", name));
  endfunction

  // Shift edges clock every domain, and in capture clk_cfg's domain alone.
  always @(posedge scan_clk) begin
    if (test_mode && $realtime - scan_en_change < SCAN_EN_BEFORE_EDGE - SAME_TIME)
      violation("scan_en_clear_of_edge", $sformatf("scan_en changed %0.3f ns before a scan_clk rising edge",
                                                   $realtime - scan_en_change));
    scan_clk_rise = $realtime;
    if (test_mode && scan_en) begin
      reset_settled("rst_rx_n", rx_reset_change);
      reset_settled("rst_pcie_n", pcie_reset_change);
      if (!capture_unloaded && $realtime - capture_edge < CAPTURE_TO_SHIFT)
        violation("scan_out_after_capture", $sformatf("the first shift edge came %0.3f ns after the capture edge",
                                                      $realtime - capture_edge));
      capture_unloaded = 1'b1;
      shift_edge = $realtime;
    end
    if (test_mode) begin
      reset_settled("rst_cfg_n", cfg_reset_change);
      test_edge = $realtime;
    end
    if (test_mode && !scan_en && !capture) begin
      capture_edge = $realtime;
      capture_unloaded = 1'b0;
    end
    capture <= test_mode && !scan_en;
  end

  always @(rst_rx_n) begin
    if (test_mode)
      reset_moved("rst_rx_n", shift_edge);
    rx_reset_change = $realtime;
  end

  always @(rst_pcie_n) begin
    if (test_mode)
      reset_moved("rst_pcie_n", shift_edge);
    pcie_reset_change = $realtime;
  end

  always @(rst_cfg_n) begin
    if (test_mode)
      reset_moved("rst_cfg_n", test_edge);
    cfg_reset_change = $realtime;
  end

  // scan_en_clear_of_edge
  always @(scan_en) begin
    if ($realtime > 0.0 && test_mode && $realtime - scan_clk_rise < SCAN_EN_AFTER_EDGE - SAME_TIME)
      violation("scan_en_clear_of_edge", $sformatf("scan_en changed %0.3f ns after a scan_clk rising edge",
                                                   $realtime - scan_clk_rise));
    scan_en_change = $realtime;
  end

  // two_pulses_still_in_capture
  always @(test_two_pulses)
    if (capture)
      violation("two_pulses_still_in_capture", "test_two_pulses changed during a capture");

  // scan_in_still_outside_shift
  always @(scan_in)
    if ($realtime > 0.0 && !(test_mode && scan_en))
      violation("scan_in_still_outside_shift", "scan_in changed outside shift");

endmodule
