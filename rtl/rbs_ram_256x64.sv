module rbs_ram_256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data,
  input  logic        test_enable
);

  logic gclk;

  // the clock pin toggles only on the edges that access the macro
  rbs_clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  fakeram_256x64 u_macro (
    .clk     (gclk),
    .ce_in   (en),
    .we_in   (wr),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
