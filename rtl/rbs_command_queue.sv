module rbs_command_queue (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        push,
  input  logic [63:0] push_entry,
  output logic [6:0]  free,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        rd_hold,
  output logic        valid,
  output logic [63:0] entry,
  input  logic        pop
);

  logic [6:0] wr_bin;
  logic [6:0] wr_bin_next;
  logic [6:0] wr_gray;
  logic [6:0] rd_gray_at_wr;
  logic [6:0] rd_bin_at_wr;

  logic [6:0] rd_bin;
  logic [6:0] rd_bin_next;
  logic [6:0] rd_gray;
  logic [6:0] wr_gray_at_rd;
  logic       fetch;

  // write side
  assign wr_bin_next = wr_bin + 7'(push);

  // the write pointer is cleared by the link clear only, so a reset of the
  // write side alone leaves it in place while the read side drains
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  rbs_sync_cell #(.WIDTH(7)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  // the read pointer is decoded into a register first, which only makes the
  // free count later, never larger
  always_ff @(posedge wr_clk) begin
    for (int i = 0; i < 7; i++) begin
      rd_bin_at_wr[i] <= ^(rd_gray_at_wr >> i);
    end
  end

  // free entries after this cycle's push, so the count is never optimistic
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_clear) begin
      free <= '0;
    end else begin
      free <= 7'd64 - (wr_bin_next - rd_bin_at_wr);
    end
  end

  // read side
  rbs_sync_cell #(.WIDTH(7)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  // rd_bin points at the next word to fetch; the macro output holds the
  // fetched head until it is popped, so its word is free once fetched
  assign fetch = !rd_hold && (!valid || pop) && (rd_gray != wr_gray_at_rd);
  assign rd_bin_next = rd_bin + 7'(fetch);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_clear) begin
      valid <= 1'b0;
    end else if (fetch) begin
      valid <= 1'b1;
    end else if (pop) begin
      valid <= 1'b0;
    end
  end

  rbs_ram_regfile_64x64 u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (push),
    .wr_addr (wr_bin[5:0]),
    .wr_data (push_entry),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (rd_bin[5:0]),
    .rd_data (entry)
  );

  push_only_with_room : assert property (@(posedge wr_clk) disable iff (!wr_rst_n || wr_clear)
    push |-> free != 0);

  pop_only_when_valid : assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    pop |-> valid);

endmodule
