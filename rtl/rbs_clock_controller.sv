module rbs_clock_controller (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_two_pulses,
  output logic clk_out
);

  logic scan_gclk;
  logic func_gclk;
  logic capture_trigger;
  logic trigger_seen;
  logic armed;
  logic pulse_enable;
  logic second_pulse;

  // scan branch
  rbs_clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (test_mode && scan_en),
    .test_enable (1'b0),
    .gclk        (scan_gclk)
  );

  // The scan_clk edge that first samples scan_en low is the one the scan
  // branch blocks, so the fast pulses start at least half a scan period
  // after the last scan pulse has fallen.
  always_ff @(posedge scan_clk) begin
    capture_trigger <= test_mode && !scan_en;
  end

  rbs_sync_cell u_trigger_sync (
    .clk (clk_func),
    .d   (capture_trigger),
    .q   (trigger_seen)
  );

  // capture pulses
  always_ff @(posedge clk_func) begin
    if (!trigger_seen) begin
      armed <= 1'b1;
      pulse_enable <= 1'b0;
      second_pulse <= 1'b0;
    end else if (armed) begin
      armed <= 1'b0;
      pulse_enable <= 1'b1;
      second_pulse <= test_two_pulses;
    end else begin
      pulse_enable <= second_pulse;
      second_pulse <= 1'b0;
    end
  end

  // functional branch, held open outside test mode
  rbs_clock_gate u_func_gate (
    .clk         (clk_func),
    .enable      (pulse_enable),
    .test_enable (!test_mode),
    .gclk        (func_gclk)
  );

  OR2x2_ASAP7_75t_R u_merge (
    .A (func_gclk),
    .B (scan_gclk),
    .Y (clk_out)
  );

endmodule
