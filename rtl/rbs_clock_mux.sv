module rbs_clock_mux (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_gclk;
  logic scan_gclk;

  // each branch passes whole pulses of its own clock; test_mode is static
  rbs_clock_gate u_func_gate (
    .clk         (clk_func),
    .enable      (!test_mode),
    .test_enable (1'b0),
    .gclk        (func_gclk)
  );

  rbs_clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gclk        (scan_gclk)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A (func_gclk),
    .B (scan_gclk),
    .Y (clk_out)
  );

endmodule
