module rbs_event_count (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_rst_n_async,
  input  logic       event_pulse,
  output logic [5:0] gray
);

  logic       cfg_rst_n_seen;
  logic [5:0] count;
  logic [5:0] count_next;

  rbs_sync_cell u_cfg_reset_sync (
    .clk (clk),
    .d   (cfg_rst_n_async),
    .q   (cfg_rst_n_seen)
  );

  assign count_next = count + 6'(event_pulse);

  // The count restarts only while clk_cfg is in reset too. A reset of this
  // domain alone holds it, so the Gray code never jumps under a running
  // clk_cfg side. Events still count in that reset, which lets the caller
  // count work that the reset itself cuts off.
  always_ff @(posedge clk) begin
    if (!rst_n && !cfg_rst_n_seen) begin
      count <= '0;
      gray <= '0;
    end else begin
      count <= count_next;
      gray <= count_next ^ (count_next >> 1);
    end
  end

  gray_one_bit : assert property (@(posedge clk) disable iff (!rst_n && !cfg_rst_n_seen)
    $past(rst_n || cfg_rst_n_seen) |-> $countones(gray ^ $past(gray)) <= 1);

endmodule
