module rbs_pipe_stage #(
  parameter int WIDTH = 576,
  parameter bit SYNC_RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (SYNC_RESET && !rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
