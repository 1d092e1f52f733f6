module rbs_gray_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [ADDR_BITS:0] FULL_FLIP = (ADDR_BITS + 1)'(3) << (ADDR_BITS - 1);

  // a missing module stops elaboration on an illegal depth
  generate
    if (DEPTH < 2 || (DEPTH & (DEPTH - 1)) != 0) begin : g_depth_check
      rbs_gray_fifo_depth_not_a_power_of_two u_depth_check ();
    end
  endgenerate

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray_next;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic               wr_armed;
  logic               push;

  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray_next;
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic               rd_armed;
  logic               pop;

  // write side
  assign push = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + (ADDR_BITS + 1)'(push);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  rbs_sync_cell #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  // pointers are cleared by the link clear only, so a reset of this side
  // alone leaves them in place while the other side still reads
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_armed <= 1'b0;
    end else if (wr_clear) begin
      wr_armed <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_clear) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= wr_armed && (wr_gray_next != (rd_gray_at_wr ^ FULL_FLIP));
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // read side
  assign pop = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin + (ADDR_BITS + 1)'(pop);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  rbs_sync_cell #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_armed <= 1'b0;
    end else if (rd_clear) begin
      rd_armed <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_clear) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_armed && (rd_gray_next != wr_gray_at_rd);
    end
  end

  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];

  // gray pointers move one bit per clock
  wr_gray_one_bit : assert property (@(posedge wr_clk) disable iff (!wr_rst_n || !wr_armed)
    !$past(wr_clear) |-> $countones(wr_gray ^ $past(wr_gray)) <= 1);
  rd_gray_one_bit : assert property (@(posedge rd_clk) disable iff (!rd_rst_n || !rd_armed)
    !$past(rd_clear) |-> $countones(rd_gray ^ $past(rd_gray)) <= 1);

endmodule
