module rbs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stage;
  logic       functional;

  // asynchronous assertion, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan drives the reset straight from the pin. The select is a kit cell
  // because synthesis otherwise may add the redundant term rst_n & stage[1],
  // through which the raw pin reaches every register of the domain in the
  // functional mode.
  assign functional = !test_mode;

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (stage[1]),
    .Y  (rst_n_sync)
  );

endmodule
