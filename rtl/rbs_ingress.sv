module rbs_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accepting,
  input  logic         link_up,
  input  logic         desc_enable,
  input  logic         payload_128,
  output logic         between,

  input  logic         rx_seg_tvalid,
  output logic         rx_seg_tready,
  input  logic [511:0] rx_seg_tdata,
  input  logic [63:0]  rx_seg_tkeep,
  input  logic [6:0]   rx_seg_tqueue,
  input  logic         rx_seg_tsop,
  input  logic         rx_seg_teop,

  output logic         issue_valid,
  output logic [1:0]   issue_index,
  output logic [6:0]   issue_queue,
  output logic         issue_same_queue,
  output logic [6:0]   lookup_queue,
  output logic [6:0]   issue_bytes,
  output logic [6:0]   issue_fill,
  output logic [5:0]   issue_skip,
  output logic         issue_sop,
  output logic         issue_eop,
  input  logic         rewind,
  input  logic         rewind_to_issue,
  input  logic [1:0]   rewind_index,
  input  logic         rewind_skip,
  input  logic [5:0]   rewind_skip_value,
  input  logic [6:0]   rewind_fill_value,
  input  logic         release_entry,
  input  logic [7:0][1:0] data_index,
  output logic [511:0] data,
  output logic         data_payload_128,
  output logic [9:0]   data_sequence,

  output logic         packet_event,
  output logic         dropped_event,

  input  logic         rx_desc_tvalid,
  output logic         rx_desc_tready,
  input  logic [6:0]   rx_desc_tqueue,
  input  logic [127:0] rx_desc_tdata,
  output logic         desc_valid,
  output logic [6:0]   desc_queue,
  output logic [68:0]  desc_word,
  input  logic         desc_ready,

  output logic         rx_dreq_valid,
  input  logic         rx_dreq_ready,
  output logic [6:0]   rx_dreq_queue,
  output logic [2:0]   rx_dreq_count,
  input  logic         request_valid,
  input  logic [6:0]   request_queue,
  input  logic [2:0]   request_count,
  output logic         request_take
);

  // segment buffer, four entries written straight from the port
  logic         seg_valid_pin;
  logic         seg_sop_pin;
  logic         seg_eop_pin;
  logic         seg_ready_seen;
  logic         seg_valid;
  logic [3:0]   entry_clk;
  logic [511:0] entry_data [4];
  logic [6:0]   entry_bytes [4];
  logic [6:0]   entry_unused [4];
  logic [6:0]   entry_queue [4];
  logic [6:0]   issued_queue;
  logic [3:0]   entry_same_queue;
  logic [3:0]   entry_sop;
  logic [3:0]   entry_eop;
  logic [5:0]   entry_skip [4];
  logic [6:0]   entry_fill [4];
  logic [6:0]   entry_fill_now [4];
  logic [3:0]   entry_payload_128;
  logic [9:0]   entry_sequence [4];
  logic [9:0]   packet_number;
  logic [2:0]   write_ptr;
  logic [2:0]   arrived_ptr;
  logic [2:0]   issue_ptr;
  logic [1:0]   lookup_index;
  logic [2:0]   free_ptr;
  logic [2:0]   write_ptr_next;
  logic [2:0]   held;
  logic [2:0]   held_next;
  logic         write_entry;
  logic         eop_gap;
  logic [2:0]   rewind_ptr;

  // port-level packet tracking
  logic         in_packet;
  logic         packet_open;
  logic         discarding;
  logic         seg_keep_it;
  logic         in_packet_after;
  logic         discarding_after;

  // descriptor port registers
  logic         desc_clk;
  logic         desc_ready_seen;
  logic         desc_valid_pin;
  logic [6:0]   desc_pin_queue;
  logic [68:0]  desc_pin_word;
  logic         desc_in_valid;
  logic         hold_valid;
  logic [6:0]   hold_queue;
  logic [68:0]  hold_word;
  logic         hold_valid_next;

  // bit k of the length of a run of ones from bit 0 is set where the run
  // ends inside an odd multiple of 2^k
  function automatic logic [6:0] run_length(input logic [63:0] run);
    logic [6:0] length;
    length = '0;
    length[6] = run[63];
    for (int k = 0; k < 6; k++) begin
      for (int j = 1; j * (1 << k) < 64; j += 2) begin
        length[k] = length[k] || (run[j * (1 << k) - 1] && !run[(j + 1) * (1 << k) - 1]);
      end
    end
    return length;
  endfunction

  // the unused bytes of a beat as a run from bit 0
  function automatic logic [63:0] unused_run(input logic [63:0] keep);
    logic [63:0] run;
    for (int i = 0; i < 64; i++) begin
      run[i] = !keep[63 - i];
    end
    return run;
  endfunction

  // a segment lands in the entry that follows the last one kept and counts
  // once its valid bit is seen a cycle later; tready keeps that entry free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_ready_seen <= 1'b0;
    end else begin
      seg_ready_seen <= rx_seg_tready;
    end
  end

  // the packet marks are also kept beside the valid bit, so the port's
  // packet tracking does not read them back through the entry select
  always_ff @(posedge clk) begin
    if (rx_seg_tready) begin
      seg_valid_pin <= rx_seg_tvalid;
      seg_sop_pin <= rx_seg_tsop;
      seg_eop_pin <= rx_seg_teop;
    end
  end

  assign seg_valid = seg_valid_pin && seg_ready_seen;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [511:0] stored_data;
    logic [63:0]  stored_keep;
    logic [6:0]   stored_queue;
    logic         stored_sop;
    logic         stored_eop;

    rbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (rx_seg_tready && (write_ptr_next[1:0] == 2'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored_data <= rx_seg_tdata;
      stored_keep <= rx_seg_tkeep;
      stored_queue <= rx_seg_tqueue;
      stored_sop <= rx_seg_tsop;
      stored_eop <= rx_seg_teop;
    end

    assign entry_data[e] = stored_data;
    assign entry_queue[e] = stored_queue;
    assign entry_sop[e] = stored_sop;
    assign entry_eop[e] = stored_eop;

    // valid bytes are contiguous from byte 0 and the unused ones from byte
    // 63 down, and both are counted with run_length
    assign entry_bytes[e] = run_length(stored_keep);
    assign entry_unused[e] = run_length(unused_run(stored_keep));

    // a packet keeps the payload limit in force when its first segment is
    // accepted, and its last segment carries the packet's sequence number
    always_ff @(posedge clk) begin
      if (write_entry && write_ptr[1:0] == 2'(e)) begin
        entry_payload_128[e] <= payload_128;
        entry_sequence[e] <= packet_number;
      end
    end

    // an entry leaves with its skip cleared for the next segment
    always_ff @(posedge clk) begin
      if (!rst_n || !link_up || (release_entry && free_ptr[1:0] == 2'(e))) begin
        entry_skip[e] <= 6'd0;
      end else if (rewind && rewind_skip && rewind_index == 2'(e)) begin
        entry_skip[e] <= rewind_skip_value;
      end
    end

    // the bytes that fill the segment's block at its offset, 64 less the
    // bytes still to place: the unused bytes while nothing is skipped, else
    // the count that comes back with the skip
    always_ff @(posedge clk) begin
      if (rewind && rewind_skip && rewind_index == 2'(e)) begin
        entry_fill[e] <= rewind_fill_value;
      end
    end

    assign entry_fill_now[e] = (entry_skip[e] != 6'd0) ? entry_fill[e] : entry_unused[e];
  end

  // A packet cut by a reset is counted once, while the reset is on or when
  // the link drops. The rest of it, and segments without a start after a
  // reset of this domain, are discarded up to their end. A segment accepted
  // at the edge before the reset or the link drop is seen a cycle later, so
  // a packet that starts or ends there is cut too.
  assign packet_open = (in_packet && !discarding) || (seg_valid && seg_sop_pin);

  always_comb begin
    seg_keep_it = 1'b0;
    in_packet_after = in_packet;
    discarding_after = discarding;
    dropped_event = 1'b0;
    if (seg_valid) begin
      if (seg_sop_pin) begin
        seg_keep_it = 1'b1;
        in_packet_after = !seg_eop_pin;
        discarding_after = 1'b0;
      end else if (in_packet) begin
        seg_keep_it = !discarding;
        in_packet_after = !seg_eop_pin;
        discarding_after = discarding && !seg_eop_pin;
      end else begin
        discarding_after = !seg_eop_pin;
      end
    end
    if (!link_up && packet_open) begin
      dropped_event = 1'b1;
      discarding_after = 1'b1;
    end
    if (!rst_n) begin
      dropped_event = packet_open;
    end
    seg_keep_it = seg_keep_it && link_up;
  end

  // the clk_rx copy of the control registers may change from the cycle in
  // which a packet's last segment is seen, so the next packet takes the new
  // value
  assign between = !in_packet_after;

  // sequence numbers count the packets that end on rx_seg, from a reset of
  // this domain; a packet cut by a reset takes none
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_number <= '0;
    end else begin
      packet_number <= packet_number + 10'(write_entry && seg_eop_pin);
    end
  end

  assign packet_event = seg_valid && seg_sop_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      discarding <= 1'b0;
    end else begin
      in_packet <= in_packet_after;
      discarding <= discarding_after;
    end
  end

  // pointers carry a wrap bit; entries from free_ptr to issue_ptr are in
  // flight and may be replayed
  assign write_entry = seg_keep_it;
  assign write_ptr_next = write_ptr + 3'(write_entry);
  assign rewind_ptr = free_ptr + 3'((rewind_index - free_ptr[1:0]) & 2'd3);

  // the issue point never passes the write point, so it has a segment
  // wherever the two differ or a segment is written now; the write pointer
  // is compared in a copy (arrived_ptr) kept beside the issue logic, since
  // its own register sits with the entries' clock gates
  assign issue_valid = link_up && !eop_gap && ((issue_ptr != arrived_ptr) || write_entry);
  assign issue_index = issue_ptr[1:0];
  assign issue_bytes = entry_bytes[issue_ptr[1:0]];
  assign issue_fill = entry_fill_now[issue_ptr[1:0]];
  assign issue_queue = entry_queue[issue_ptr[1:0]];

  // a copy of the issue point's entry index selects the queue that the
  // queue word and the slot state are read for, which keeps the wide
  // lookups off the issue pointer's own load
  assign lookup_queue = entry_queue[lookup_index];

  // whether the issue point holds the queue issued in the last cycle, which
  // is in the offset stage now; every entry is compared before the select
  always_ff @(posedge clk) begin
    issued_queue <= issue_queue;
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_same_queue[e] = (entry_queue[e] == issued_queue);
    end
  end

  assign issue_same_queue = entry_same_queue[issue_ptr[1:0]];
  assign issue_skip = entry_skip[issue_ptr[1:0]];
  assign issue_sop = entry_sop[issue_ptr[1:0]];
  assign issue_eop = entry_eop[issue_ptr[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      write_ptr <= '0;
      arrived_ptr <= '0;
      issue_ptr <= '0;
      lookup_index <= '0;
      free_ptr <= '0;
      eop_gap <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      arrived_ptr <= write_ptr_next;
      free_ptr <= free_ptr + 3'(release_entry);
      if (rewind && !rewind_to_issue) begin
        issue_ptr <= rewind_ptr;
        lookup_index <= rewind_ptr[1:0];
      end else if (issue_valid && !rewind) begin
        issue_ptr <= issue_ptr + 3'd1;
        lookup_index <= issue_ptr[1:0] + 2'd1;
      end
      // a cycle without issue follows every packet end, which leaves the
      // staging writer a slot for the last line
      eop_gap <= issue_valid && issue_eop && !rewind;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_data
    assign data[64*lane +: 64] = entry_data[data_index[lane]][64*lane +: 64];
  end

  // the payload limit and sequence number are read with the data, by which
  // time a segment issued as it arrived has stored them
  assign data_payload_128 = entry_payload_128[data_index[0]];
  assign data_sequence = entry_sequence[data_index[0]];

  // tready allows for the segment that may arrive while it is still high
  assign held = write_ptr - free_ptr;
  assign held_next = held + 3'(write_entry) - 3'(release_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_seg_tready <= 1'b0;
    end else begin
      rx_seg_tready <= accepting && link_up && (held_next + 3'(rx_seg_tready) <= 3'd3);
    end
  end

  // descriptor capture
  rbs_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (rx_desc_tready),
    .test_enable (scan_en),
    .gclk        (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_valid_pin <= rx_desc_tvalid;
    desc_pin_queue <= rx_desc_tqueue;
    desc_pin_word <= {rx_desc_tdata[81:63], rx_desc_tdata[61:54], rx_desc_tdata[47:6]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready_seen <= 1'b0;
    end else begin
      desc_ready_seen <= rx_desc_tready;
    end
  end

  assign desc_in_valid = desc_valid_pin && desc_ready_seen;

  // the holding register takes a descriptor that had to wait for a cache
  // read on its bank
  assign desc_valid = hold_valid || desc_in_valid;
  assign desc_queue = hold_valid ? hold_queue : desc_pin_queue;
  assign desc_word = hold_valid ? hold_word : desc_pin_word;
  assign hold_valid_next = hold_valid ? (!desc_ready || desc_in_valid) : (desc_in_valid && !desc_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if ((hold_valid && desc_ready) || (!hold_valid && !desc_ready)) begin
      hold_queue <= desc_pin_queue;
      hold_word <= desc_pin_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_desc_tready <= 1'b0;
    end else begin
      rx_desc_tready <= desc_enable && !(hold_valid_next && rx_desc_tready);
    end
  end

  // refill request output; the request stays until its transfer, and the
  // next one is loaded in the cycle after
  assign request_take = request_valid && !rx_dreq_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_dreq_valid <= 1'b0;
    end else if (request_take) begin
      rx_dreq_valid <= 1'b1;
    end else if (rx_dreq_ready) begin
      rx_dreq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      rx_dreq_queue <= request_queue;
      rx_dreq_count <= request_count;
    end
  end

  desc_never_lost : assert property (@(posedge clk) disable iff (!rst_n)
    hold_valid && !desc_ready |-> !desc_in_valid);

  release_only_held : assert property (@(posedge clk) disable iff (!rst_n || !link_up)
    release_entry |-> held != 3'd0);

  write_only_with_room : assert property (@(posedge clk) disable iff (!rst_n || !link_up)
    write_entry |-> held_next <= 3'd4);



endmodule
