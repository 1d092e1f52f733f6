module rbs_queue_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        sweep_done,

  input  logic [6:0]  read_queue,

  input  logic        install_pending,
  input  logic [6:0]  install_queue,
  input  logic [69:0] install_word,

  output logic [92:0] word,

  input  logic        write_en,
  input  logic [6:0]  write_queue,
  input  logic [91:0] write_word
);

  // word: [13:0] offset, [14] buffer valid, [83:15] descriptor as in the cache
  // (address [56:15], last block [64:57], GPU [67:65], buffer_id [83:68]),
  // [91:84] the GPU as a mask, [92] the offset is in the last block
  logic [7:0]  sweep_count;
  logic [6:0]  last_queue;
  logic        install_hit;
  logic        near_hit;
  logic        far_hit;
  logic [3:0]  take_install;
  logic [3:0]  take_near;
  logic [3:0]  take_far;
  logic [3:0]  take_macro;
  logic [92:0] install_full;

  logic        back_valid;
  logic [6:0]  back_queue;
  logic [91:0] back_word;
  logic [91:0] older_word;
  logic [92:0] back_full;
  logic [92:0] older_full;

  logic        ram_wr_en;
  logic [6:0]  ram_wr_addr;
  logic [63:0] ram_wr_low;
  logic [63:0] ram_wr_high;
  logic [63:0] ram_rd_low;
  logic [63:0] ram_rd_high;
  logic [92:0] ram_word;

  // clearing sweep after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (!sweep_count[7]) begin
      sweep_count <= sweep_count + 8'd1;
    end
  end

  assign sweep_done = sweep_count[7];

  // two macros make one 128-bit word per queue: offset, valid, last block,
  // GPU and buffer_id in the low one, the address in the high one
  assign ram_wr_en = !sweep_done || back_valid;
  assign ram_wr_addr = sweep_done ? back_queue : sweep_count[6:0];
  assign ram_wr_low = sweep_done ? {13'd0, back_full[92:57], back_word[14:0]} : '0;
  assign ram_wr_high = sweep_done ? {22'd0, back_word[56:15]} : '0;

  rbs_ram_regfile_128x64 #(.READ_GATED(0)) u_low (
    .wr_clk  (clk),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_low),
    .wr_mask ({64{1'b1}}),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (read_queue),
    .rd_data (ram_rd_low),
    .test_enable (scan_en)
  );

  rbs_ram_regfile_128x64 #(.READ_GATED(0)) u_high (
    .wr_clk  (clk),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_high),
    .wr_mask ({64{1'b1}}),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (read_queue),
    .rd_data (ram_rd_high),
    .test_enable (scan_en)
  );

  assign ram_word = {ram_rd_low[50:15], ram_rd_high[41:0], ram_rd_low[14:0]};

  // The word of the queue at the issue point is read in every cycle, with
  // or without a segment there, which keeps the issue decision off the read.
  // A word reaches the macro two edges after its segment left the offset
  // stage, so the two younger segments take it from the write-back
  // registers.
  always_ff @(posedge clk) begin
    last_queue <= read_queue;
  end

  assign install_hit = install_pending && (read_queue == install_queue);
  assign near_hit = (read_queue == last_queue) && write_en;
  assign far_hit = (read_queue == back_queue) && back_valid;

  // The source of the word is chosen as it is read, in four one-hot copies
  // that each drive a quarter of the word, to keep the select short on the
  // offset loop. A descriptor being installed is newer than any write-back
  // of its queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_install <= '0;
      take_near <= '0;
      take_far <= '0;
      take_macro <= '1;
    end else begin
      take_install <= {4{install_hit}};
      take_near <= {4{!install_hit && near_hit}};
      take_far <= {4{!install_hit && !near_hit && far_hit}};
      take_macro <= {4{!install_hit && !near_hit && !far_hit}};
    end
  end

  assign install_full = {install_word[69], 8'd1 << install_word[52:50], install_word[68:0], 1'b1, 14'd0};

  for (genvar i = 0; i < 93; i++) begin : g_word
    assign word[i] = (take_install[i / 24] && install_full[i])
                  || (take_near[i / 24] && back_full[i])
                  || (take_far[i / 24] && older_full[i])
                  || (take_macro[i / 24] && ram_word[i]);
  end

  // write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= write_en;
    end
  end

  always_ff @(posedge clk) begin
    back_queue <= write_queue;
    back_word <= write_word;
    older_word <= back_word;
  end

  // whether the offset is in the last block is formed from the write-back
  // registers, where it stays off the offset loop
  assign back_full = {back_word[13:6] == back_word[64:57], back_word};
  assign older_full = {older_word[13:6] == older_word[64:57], older_word};

endmodule
