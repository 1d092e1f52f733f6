module rbs_staging_buffer (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic [6:0]   wr_line,
  input  logic [511:0] wr_data,
  input  logic [511:0] wr_mask,
  input  logic         info_en,
  input  logic [6:0]   info_line,
  input  logic [7:0]   info_data,
  input  logic [7:0]   head,
  output logic [7:0]   free_lines,

  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_clear,
  input  logic         rd_en,
  input  logic [6:0]   rd_line,
  output logic [511:0] rd_data,
  input  logic [6:0]   info_rd_line,
  output logic [7:0]   info_rd_data,
  input  logic         release_valid,
  input  logic [6:0]   release_line,
  input  logic [2:0]   release_count
);

  logic [127:0] line_hit;
  logic [127:0] release_set;
  logic [127:0] released;
  logic         advance;
  logic [7:0]   tail;
  logic [7:0]   tail_up;
  logic [7:0]   tail_gray;
  logic [7:0]   tail_gray_at_wr;
  logic [7:0]   tail_bin_at_wr;
  logic [7:0]   tail_at_wr;

  logic [127:0][7:0] info;

  // one lane of eight bytes per macro
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    rbs_ram_regfile_128x64 u_ram (
      .wr_clk  (wr_clk),
      .wr_en   (wr_en),
      .wr_addr (wr_line),
      .wr_data (wr_data[64*lane +: 64]),
      .wr_mask (wr_mask[64*lane +: 64]),
      .rd_clk  (rd_clk),
      .rd_en   (rd_en),
      .rd_addr (rd_line),
      .rd_data (rd_data[64*lane +: 64]),
      .test_enable (scan_en)
    );
  end

  // queue and last bit of each write, kept at its first line
  for (genvar line = 0; line < 128; line++) begin : g_info
    logic       info_clk;
    logic [7:0] value;

    rbs_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (info_en && (info_line == 7'(line))),
      .test_enable (scan_en),
      .gclk        (info_clk)
    );

    always_ff @(posedge info_clk) begin
      value <= info_data;
    end

    assign info[line] = value;
  end

  assign info_rd_data = info[info_rd_line];

  // release marks
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      line_hit[i] = (release_line == 7'(i));
    end
  end

  // a write releases up to five consecutive lines, which may wrap
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      release_set[i] = release_valid && (line_hit[i]
        || (line_hit[(i + 127) % 128] && release_count > 3'd1)
        || (line_hit[(i + 126) % 128] && release_count > 3'd2)
        || (line_hit[(i + 125) % 128] && release_count > 3'd3)
        || (line_hit[(i + 124) % 128] && release_count > 3'd4));
    end
  end

  // the tail moves one line per cycle at most, so its Gray code changes one
  // bit per clk_pcie cycle; the release lookup only selects the next value
  assign advance = released[tail[6:0]];
  assign tail_up = tail + 8'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_clear) begin
      released <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (release_set[i]) begin
          released[i] <= 1'b1;
        end else if (advance && tail[6:0] == 7'(i)) begin
          released[i] <= 1'b0;
        end
      end
    end
  end

  // the link clear alone moves the tail back, so a reset of clk_pcie alone
  // leaves it in place while clk_rx still reads it
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      tail <= '0;
      tail_gray <= '0;
    end else if (advance) begin
      tail <= tail_up;
      tail_gray <= tail_up ^ (tail_up >> 1);
    end
  end

  // tail seen from clk_rx
  rbs_sync_cell #(.WIDTH(8)) u_tail_sync (
    .clk (wr_clk),
    .d   (tail_gray),
    .q   (tail_gray_at_wr)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tail_bin_at_wr[i] = ^(tail_gray_at_wr >> i);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      tail_at_wr <= '0;
    end else begin
      tail_at_wr <= tail_bin_at_wr;
    end
  end

  assign free_lines = 8'd128 - (head - tail_at_wr);

  release_only_taken_lines : assert property (@(posedge rd_clk) disable iff (!rd_rst_n || rd_clear)
    release_valid |-> (release_count != 3'd0) && (release_count <= 3'd5) && ((release_set & released) == '0));

  tail_gray_one_bit : assert property (@(posedge rd_clk) disable iff (!rd_rst_n || rd_clear)
    !$past(rd_clear) |-> $countones(tail_gray ^ $past(tail_gray)) <= 1);

endmodule
