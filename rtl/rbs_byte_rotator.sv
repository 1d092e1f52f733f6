module rbs_byte_rotator (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [7:0][2:0] lane_amount,
  input  logic [2:0]   byte_amount,
  input  logic [511:0] in_data,
  output logic [511:0] out_data
);

  // byte k of the input leaves at byte (k + 8 * lane_amount + byte_amount)
  // mod 64, in two steps: whole lanes of eight bytes before the register,
  // then bytes within a lane. Both amounts are used in one copy for each
  // output lane.
  logic         coarse_clk;
  logic [511:0] coarse_in;
  logic [511:0] coarse_data;
  logic [7:0][2:0] fine_amount;
  logic [5:0]   coarse_from [64];
  logic [5:0]   fine_from [64];

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      coarse_from[j] = 6'(j) - {lane_amount[j / 8], 3'd0};
      coarse_in[8*j +: 8] = in_data[8*coarse_from[j] +: 8];
    end
  end

  rbs_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_data <= coarse_in;
    fine_amount <= {8{byte_amount}};
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      fine_from[j] = 6'(j) - {3'd0, fine_amount[j / 8]};
      out_data[8*j +: 8] = coarse_data[8*fine_from[j] +: 8];
    end
  end

endmodule
