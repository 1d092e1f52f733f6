module rbs_ram_regfile_128x64 #(
  parameter bit READ_GATED = 1
) (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        test_enable
);

  logic wr_gclk;
  logic rd_gclk;

  // Each port's clock pin toggles only on the edges that access it, since the
  // macro's internal power is charged on every clock edge.
  rbs_clock_gate u_wr_gate (
    .clk         (wr_clk),
    .enable      (wr_en),
    .test_enable (test_enable),
    .gclk        (wr_gclk)
  );

  if (READ_GATED) begin : g_read_gate
    rbs_clock_gate u_rd_gate (
      .clk         (rd_clk),
      .enable      (rd_en),
      .test_enable (test_enable),
      .gclk        (rd_gclk)
    );
  end else begin : g_read_free
    // a port read in every cycle keeps its clock
    assign rd_gclk = rd_clk;
  end

  fakeregfile_128x64 u_macro (
    .wclk      (wr_gclk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask),
    .rclk      (rd_gclk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
