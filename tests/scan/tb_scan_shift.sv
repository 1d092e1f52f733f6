module tb_scan_shift;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 20;
  localparam int PATTERN = 48;
  localparam realtime SCAN_PERIOD = 10.0;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The functional clocks stay low, so their gates in the clock controllers
  // and the configuration mux pass nothing. Data inputs are left open: with
  // scan_en high a scan flop takes SI alone.
  elbaite_rbs dut (
    .clk_rx          (1'b0),
    .clk_pcie        (1'b0),
    .clk_cfg         (1'b0),
    .scan_clk        (scan_clk),
    .rst_rx_n        (1'b1),
    .rst_pcie_n      (1'b1),
    .rst_cfg_n       (1'b1),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .test_two_pulses (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // chain lengths
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // A walking one in a field of zeros, then a walking zero in a field of
  // ones, at places that differ from chain to chain. A chain that is cut,
  // too long, too short, inverted or joined to another port's output misses
  // at least one bit.
  function automatic logic pattern_bit(int chain, int index);
    if (index < PATTERN / 2) begin
      return index == chain + 2;
    end else if (index < PATTERN) begin
      return index != PATTERN - 3 - chain;
    end
    return 1'b0;
  endfunction

  // shift and compare
  int errors = 0;
  int compared = 0;
  int shifts;
  bit [CHAINS-1:0] broken = '0;
  string broken_list = "";

  initial begin
    #1;
    shifts = longest + PATTERN;
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, edge_index);
      end
      #(SCAN_PERIOD / 2.0 - 1.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #1;

      // Each SDFH passes !SI, so a chain of odd length returns the pattern inverted.
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = edge_index + 1 - length[chain];
        automatic logic expected;
        if (index < 0 || index >= PATTERN) continue;
        expected = pattern_bit(chain, index) ^ length[chain][0];
        compared++;
        if (scan_out[chain] !== expected) begin
          errors++;
          broken[chain] = 1'b1;
          if (errors <= 20) begin
            $display("ERROR chain %0d: bit %0d of the pattern came out as %b after %0d shifts, expected %b",
                     chain, index, scan_out[chain], edge_index + 1, expected);
          end
        end
      end
    end

    if (errors == 0 && compared == CHAINS * PATTERN) begin
      $display("PASS %0d chains, %0d bits compared, %0d shifts", CHAINS, compared, shifts);
    end else begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (broken[chain]) begin
          broken_list = {broken_list, $sformatf(" %0d", chain)};
        end
      end
      $display("FAIL %0d of %0d bits wrong, chains%s", errors + CHAINS * PATTERN - compared, CHAINS * PATTERN,
               broken_list);
    end
    $finish;
  end

endmodule
