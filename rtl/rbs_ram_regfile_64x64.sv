module rbs_ram_regfile_64x64 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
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

  rbs_clock_gate u_rd_gate (
    .clk         (rd_clk),
    .enable      (rd_en),
    .test_enable (test_enable),
    .gclk        (rd_gclk)
  );

  // command entries are written whole
  fakeregfile_64x64 u_macro (
    .wclk      (wr_gclk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rd_gclk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
