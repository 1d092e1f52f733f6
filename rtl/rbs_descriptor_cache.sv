module rbs_descriptor_cache (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        desc_valid,
  input  logic [6:0]  desc_queue,
  input  logic [68:0] desc_word,
  output logic        desc_ready,

  input  logic [6:0]  lookup_queue,
  output logic [1:0]  slot_head,
  output logic [2:0]  slot_filled,
  output logic        slot_consumed,

  input  logic        install,
  input  logic [6:0]  install_queue_in,
  input  logic [1:0]  install_slot,
  output logic        install_pending,
  output logic [6:0]  install_queue,
  output logic [69:0] install_word,

  input  logic        consume,
  input  logic [6:0]  consume_queue_in,

  output logic        request_valid,
  output logic [6:0]  request_queue,
  output logic [2:0]  request_count,
  input  logic        request_take
);

  // slot state per queue: descriptors held from head on, and slots that are
  // neither filled nor asked for
  logic         state_rst_n;
  logic [1:0]   head [128];
  logic [2:0]   filled [128];
  logic [2:0]   unasked [128];

  logic [1:0]   install_slot_q;
  logic         read_bank;
  logic         consume_q;
  logic [6:0]   consume_queue;

  // arrivals: slot state read in one cycle, the descriptor stored in the
  // next
  logic         store_valid;
  logic [6:0]   store_queue;
  logic [69:0]  store_word;
  logic [1:0]   store_head;
  logic [2:0]   store_filled_read;
  logic [2:0]   store_unasked;
  logic [2:0]   store_filled;
  logic         store_keep;
  logic [7:0]   store_addr;
  logic         store_done;
  logic         store_now;
  logic         store_forward;

  logic [1:0]   bank_en;
  logic [1:0]   bank_wr;
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_rd [2];

  // queues of the consume and the refill request, as a mask of a group of
  // eight queues and of the queue within it, decoded as they are registered
  logic [15:0]  consume_group_mask;
  logic [7:0]   consume_member_mask;
  logic [15:0]  request_group_mask;
  logic [7:0]   request_member_mask;
  logic [127:0] consume_hit;
  logic [127:0] request_hit;

  // refill requests
  logic [127:0] needs;
  logic [3:0]   scan_group;
  logic [3:0]   scan_start;
  logic [7:0]   group_needs;
  logic [7:0]   candidates;
  logic         pick_any;
  logic [2:0]   pick;

  // install reads, registered from the offset stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_pending <= 1'b0;
      consume_q <= 1'b0;
    end else begin
      install_pending <= install;
      consume_q <= consume;
    end
  end

  always_ff @(posedge clk) begin
    install_queue <= install_queue_in;
    install_slot_q <= install_slot;
    consume_queue <= consume_queue_in;
    consume_group_mask <= 16'd1 << consume_queue_in[6:3];
    consume_member_mask <= 8'd1 << consume_queue_in[2:0];
  end

  always_ff @(posedge clk) begin
    if (install_pending) begin
      read_bank <= install_queue[0];
    end
  end

  assign install_word = bank_rd[read_bank][69:0];

  // a read of the same bank goes first
  assign store_done = !(install_pending && install_queue[0] == store_queue[0]);
  assign desc_ready = enable && (!store_valid || store_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else if (desc_ready) begin
      store_valid <= desc_valid;
    end else if (store_done) begin
      store_valid <= 1'b0;
    end
  end

  // the cache keeps the index of the last 64-byte block instead of the
  // length, which spares the offset stage a subtraction; length bit 14
  // only marks 16 KB, whose low bits of zero give 255 all the same. Bit 69
  // marks a buffer of one block, whose offset 0 is in its last block.
  always_ff @(posedge clk) begin
    if (desc_ready) begin
      store_queue <= desc_queue;
      store_word <= {desc_word[49:42] == 8'd1, desc_word[68:50], desc_word[49:42] - 8'd1, desc_word[41:0]};
      store_head <= head[desc_queue];
      store_filled_read <= filled[desc_queue];
      store_unasked <= unasked[desc_queue];
      store_forward <= store_now && (store_queue == desc_queue);
    end
  end

  // the arrival stored as this one was read is not in the state read with
  // it; a descriptor that no request asked for is dropped
  assign store_filled = store_filled_read + 3'(store_forward);
  assign store_keep = (store_filled + store_unasked) != 3'd4;
  assign store_addr = {store_queue[6:1], store_head + store_filled[1:0]};
  assign store_now = store_valid && store_keep && store_done;

  // the queue LSB selects the bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_en[b] = (install_pending && install_queue[0] == 1'(b)) || (store_now && store_queue[0] == 1'(b));
    assign bank_wr[b] = !(install_pending && install_queue[0] == 1'(b));
    assign bank_addr[b] = bank_wr[b] ? store_addr : {install_queue[6:1], install_slot_q};

    rbs_ram_256x128 u_ram (
      .clk     (clk),
      .en      (bank_en[b]),
      .wr      (bank_wr[b]),
      .addr    (bank_addr[b]),
      .wr_data ({58'd0, store_word}),
      .rd_data (bank_rd[b]),
      .test_enable (scan_en)
    );
  end

  // per-queue state; its reset comes through a register of its own to
  // give the wide fan-out a whole cycle
  always_ff @(posedge clk) begin
    state_rst_n <= rst_n;
  end

  always_comb begin
    for (int q = 0; q < 128; q++) begin
      consume_hit[q] = consume_q && consume_group_mask[q / 8] && consume_member_mask[q % 8];
      request_hit[q] = request_take && request_group_mask[q / 8] && request_member_mask[q % 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 128; q++) begin
      if (!state_rst_n) begin
        head[q] <= '0;
        filled[q] <= '0;
        unasked[q] <= 3'd4;
      end else begin
        head[q] <= head[q] + 2'(consume_hit[q]);
        filled[q] <= filled[q] + 3'(store_now && store_queue == 7'(q)) - 3'(consume_hit[q]);
        unasked[q] <= (request_hit[q] ? 3'd0 : unasked[q]) + 3'(consume_hit[q]);
      end
    end
  end

  // slot state for the offset stage, looked up in every cycle like the
  // queue word, with a flag for a consume not yet applied, which the offset
  // stage takes off; a stored arrival is seen by later lookups only
  always_ff @(posedge clk) begin
    slot_head <= head[lookup_queue];
    slot_filled <= filled[lookup_queue];
    slot_consumed <= consume_q && consume_queue == lookup_queue;
  end

  // refill requests: a scan over groups of eight queues, in queue order
  // from queue 0 after reset
  always_comb begin
    for (int q = 0; q < 128; q++) begin
      needs[q] = (unasked[q] != 3'd0);
    end
  end

  assign group_needs = needs[8*scan_group +: 8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      candidates[i] = group_needs[i] && (4'(i) >= scan_start);
    end
  end

  always_comb begin
    pick = '0;
    for (int i = 7; i >= 0; i--) begin
      if (candidates[i]) begin
        pick = 3'(i);
      end
    end
  end

  assign pick_any = (candidates != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      scan_group <= '0;
      scan_start <= '0;
    end else if (request_take) begin
      request_valid <= 1'b0;
    end else if (!request_valid && enable) begin
      if (pick_any) begin
        request_valid <= 1'b1;
        scan_start <= 4'(pick) + 4'd1;
      end else begin
        scan_group <= scan_group + 4'd1;
        scan_start <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!request_valid && pick_any) begin
      request_queue <= {scan_group, pick};
      request_group_mask <= 16'd1 << scan_group;
      request_member_mask <= 8'd1 << pick;
    end
  end

  assign request_count = unasked[request_queue];

  consume_only_held : assert property (@(posedge clk) disable iff (!rst_n)
    consume_q |-> filled[consume_queue] != 3'd0);

  reads_never_back_to_back : assert property (@(posedge clk) disable iff (!rst_n)
    install_pending |=> !install_pending);

endmodule
