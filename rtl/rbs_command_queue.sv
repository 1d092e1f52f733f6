module rbs_command_queue (
  input  logic        scan_en,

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
  output logic [8:0]  span,
  input  logic        pop
);

  logic [6:0] wr_bin;
  logic [6:0] wr_bin_up;
  logic [6:0] wr_gray;
  logic [6:0] room;
  logic [6:0] rd_gray_at_wr;
  logic [6:0] rd_bin_at_wr;

  logic [6:0] rd_bin;
  logic [6:0] rd_bin_up;
  logic [5:0] rd_addr;
  logic [6:0] rd_gray;
  logic [6:0] wr_gray_at_rd;
  logic       available;
  logic       take;
  logic       head_clk;
  logic [63:0] read_data;

  // write side; push comes from afar, so it only selects among values
  // formed from registers
  assign wr_bin_up = wr_bin + 7'd1;

  // the write pointer is cleared by the link clear only, so a reset of the
  // write side alone leaves it in place while the read side drains
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin <= wr_bin_up;
      wr_gray <= wr_bin_up ^ (wr_bin_up >> 1);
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

  // Free entries are counted from the registered pointers only, since push
  // comes from afar, so this cycle's push is missing from the count for one
  // cycle and the staging writer's reserve allows for it. Adding 64 to a
  // count modulo 128 only inverts its top bit.
  assign room = rd_bin_at_wr - wr_bin;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_clear) begin
      free <= '0;
    end else begin
      free <= {!room[6], room[5:0]};
    end
  end

  // read side
  rbs_sync_cell #(.WIDTH(7)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  // The head is kept in a register, which keeps the macro's access time
  // out of the issuer's choice. To add no cycle, the macro reads the word at
  // rd_bin in every cycle until that word is taken, and the word counts as
  // there once its write pointer has passed both synchronizer stages. It was
  // then written at least one clk_pcie period before the read that shows it.
  // A word is free once taken.
  assign available = (rd_gray != wr_gray_at_rd);
  assign take = !rd_hold && available && (!valid || pop);
  assign rd_bin_up = rd_bin + 7'd1;
  assign rd_addr = take ? rd_bin_up[5:0] : rd_bin[5:0];

  // the read pointer is cleared by the link clear only, for the same reason
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (take) begin
      rd_bin <= rd_bin_up;
      rd_gray <= rd_bin_up ^ (rd_bin_up >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_clear) begin
      valid <= 1'b0;
    end else if (take) begin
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
    .rd_en   (take || !available),
    .rd_addr (rd_addr),
    .rd_data (read_data),
    .test_enable (scan_en)
  );

  rbs_clock_gate u_head_gate (
    .clk         (rd_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  // a write's last byte counted from the start of its first line, formed
  // on the way into the head register
  always_ff @(posedge head_clk) begin
    entry <= read_data;
    span <= 9'(read_data[5:0]) + 9'(read_data[55:48]);
  end

  push_only_with_room : assert property (@(posedge wr_clk) disable iff (!wr_rst_n || wr_clear)
    push |-> 7'(wr_bin - rd_bin_at_wr) != 7'd64);

  pop_only_when_valid : assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    pop |-> valid);

endmodule
