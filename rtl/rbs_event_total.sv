module rbs_event_total (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  gray_async,
  input  logic        counting,
  output logic [31:0] total
);

  logic [5:0] gray_seen;
  logic [5:0] count_seen;
  logic [5:0] count_last;
  logic [5:0] increment;

  rbs_sync_cell #(.WIDTH(6)) u_gray_sync (
    .clk (clk),
    .d   (gray_async),
    .q   (gray_seen)
  );

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_binary
    assign count_seen[bit_index] = ^gray_seen[5:bit_index];
  end

  assign increment = count_seen - count_last;

  // re-base without counting while not counting
  always_ff @(posedge clk) begin
    count_last <= count_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
    end else if (counting) begin
      total <= total + 32'(increment);
    end
  end

endmodule
