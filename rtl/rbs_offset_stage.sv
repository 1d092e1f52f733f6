module rbs_offset_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,

  input  logic        issue_valid,
  input  logic [1:0]  issue_index,
  input  logic [6:0]  issue_queue,
  input  logic        issue_same_queue,
  input  logic [6:0]  issue_bytes,
  input  logic [6:0]  issue_fill,
  input  logic [5:0]  issue_skip,
  input  logic        issue_sop,
  input  logic        issue_eop,

  output logic        rewind,
  output logic        rewind_to_issue,
  output logic [1:0]  rewind_index,
  output logic        rewind_skip,
  output logic [5:0]  rewind_skip_value,
  output logic [6:0]  rewind_fill_value,

  input  logic [92:0] word,
  input  logic [1:0]  slot_head,
  input  logic [2:0]  slot_filled,
  input  logic        slot_consumed,

  output logic        write_en,
  output logic [6:0]  write_queue,
  output logic [91:0] write_word,
  output logic        install,
  output logic [6:0]  install_queue,
  output logic [1:0]  install_slot,
  output logic        consume,
  output logic [6:0]  consume_queue,

  input  logic [7:0]  cq_ok,
  input  logic        staging_ok,
  input  logic        start_ok,
  input  logic        end_ok,
  input  logic        marker_stall,

  output logic        pass_valid,
  output logic [7:0][1:0] pass_index,
  output logic        pass_final,
  output logic [6:0]  pass_bytes,
  output logic [5:0]  pass_offset,
  output logic [6:0]  pass_end,
  output logic        pass_full,
  output logic        pass_spill,
  output logic [7:0][2:0] pass_lane_rotate,
  output logic [2:0]  pass_byte_rotate,
  output logic [41:0] pass_address,
  output logic [7:0]  pass_line,
  output logic [8:0]  pass_line_up,
  output logic [2:0]  pass_gpu,
  output logic [6:0]  pass_queue,
  output logic        pass_first,
  output logic        pass_last,
  output logic        pass_clip,
  output logic        pass_truncated,
  output logic [13:0] pass_record_offset,
  output logic [15:0] pass_record_buffer,
  output logic        pass_record_next
);

  // segment in this stage
  logic        seg_valid;
  logic [1:0]  seg_index;
  logic [6:0]  seg_queue;
  logic [6:0]  seg_bytes;
  logic [6:0]  seg_left;
  logic [6:0]  seg_fill;
  logic [5:0]  seg_skip;
  logic        seg_first;
  logic        seg_eop;

  // queue word
  logic [13:0] base;
  logic        buffer_valid;
  logic [41:0] buffer_address;
  logic [2:0]  buffer_gpu;
  logic [7:0]  buffer_gpu_mask;
  logic [15:0] buffer_id;

  // offset update
  logic [5:0]  low_sum;
  logic        low_carry;
  logic        low_over;
  logic        in_last_block;
  logic [7:0]  block_up;
  logic [5:0]  rotate;
  logic [13:0] offset_next;
  logic        end_reached;
  logic        beyond_end;
  logic [6:0]  to_end;
  logic [6:0]  bytes;
  logic [1:0]  head_slot;
  logic        next_held;
  logic        any_held;
  logic        younger_same;

  // decision
  logic        discard;
  logic        stall;
  logic        need_install;
  logic        no_buffer;
  logic        commit;
  logic        carry_on;
  logic        truncate_now;
  logic        last;

  // packet context
  logic        packet_truncated;
  logic        packet_moved;
  logic        packet_next;
  logic [13:0] packet_offset;
  logic [15:0] packet_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= issue_valid && !rewind && link_up;
    end
  end

  always_ff @(posedge clk) begin
    seg_index <= issue_index;
    seg_queue <= issue_queue;
    seg_bytes <= issue_bytes;
    seg_fill <= issue_fill;
    seg_skip <= issue_skip;
    seg_first <= issue_sop && (issue_skip == 6'd0);
    seg_eop <= issue_eop;
  end

  // bytes still to place; the subtraction is done while the macro reads.
  // The bytes that fill the block, 64 - seg_left, come with the segment.
  assign seg_left = seg_bytes - 7'(seg_skip);

  assign base = word[13:0];
  assign buffer_valid = word[14];
  assign buffer_address = word[56:15];
  assign buffer_gpu = word[67:65];
  assign buffer_id = word[83:68];
  assign buffer_gpu_mask = word[91:84];

  // the loop that must close in one cycle: the offset from the bypass or the
  // macro and the add. The 15-bit compare with the buffer end reduces to the
  // carry out of the low six bits in the last 64-byte block, because the
  // offset is always below the end, which is a multiple of 64; a 16 KB
  // buffer has last block 255 and so is seen to its end. Whether the offset
  // is in the last block comes with the word, formed from the write-back
  // registers, which keeps the block compare off the loop.
  assign low_sum = base[5:0] + seg_left[5:0];
  assign in_last_block = word[92];

  // the carry is taken as a compare with the bytes that fill the block,
  // which are ready before the word arrives
  assign low_carry = ({1'b0, base[5:0]} >= seg_fill);
  assign low_over = ({1'b0, base[5:0]} > seg_fill);
  assign end_reached = low_carry && in_last_block;
  assign beyond_end = low_over && in_last_block;
  assign block_up = base[13:6] + 8'd1;
  assign offset_next = {low_carry ? block_up : base[13:6], low_sum[5:0]};

  // buffers end on a 64-byte boundary, so the bytes up to the end are known
  // from the low offset bits alone
  assign to_end = 7'd64 - 7'(base[5:0]);
  assign bytes = end_reached ? to_end : seg_left;

  assign head_slot = slot_head + 2'(slot_consumed);
  assign next_held = slot_consumed ? (slot_filled >= 3'd3) : (slot_filled >= 3'd2);
  assign any_held = slot_consumed ? (slot_filled >= 3'd2) : (slot_filled != 3'd0);
  // a segment may or may not wait at the issue point; replaying it from
  // there costs nothing when there is none, which keeps the issue logic off
  // this path
  assign younger_same = issue_same_queue;

  // segments after a truncation are dropped up to the end of their packet
  assign discard = packet_truncated && !seg_first;
  assign need_install = !discard && !buffer_valid && any_held;
  assign no_buffer = !discard && !buffer_valid && !any_held;

  assign stall = (seg_first && !start_ok)
              || (seg_eop && !end_ok)
              || marker_stall
              || (!discard && buffer_valid && (((cq_ok & buffer_gpu_mask) == 8'd0) || !staging_ok));

  assign commit = seg_valid && !stall && !need_install;

  // the rest of a segment that runs past a buffer end is replayed against
  // the next descriptor; without one the packet is truncated there
  assign carry_on = commit && buffer_valid && !discard && beyond_end && next_held;
  assign truncate_now = commit && (no_buffer || (buffer_valid && !discard && beyond_end && !next_held));
  assign last = seg_eop && !carry_on;

  always_comb begin
    rewind = 1'b0;
    rewind_to_issue = 1'b0;
    rewind_index = seg_index;
    rewind_skip = 1'b0;
    rewind_skip_value = seg_skip + to_end[5:0];
    rewind_fill_value = seg_fill + to_end;
    install = 1'b0;
    install_slot = head_slot + 2'd1;
    if (seg_valid && (stall || need_install)) begin
      rewind = 1'b1;
      install = need_install;
      install_slot = head_slot;
    end else if (carry_on) begin
      rewind = 1'b1;
      rewind_skip = 1'b1;
      install = 1'b1;
    end else if (commit && buffer_valid && !discard && end_reached && younger_same) begin
      // the younger segment read the buffer that is now used up
      rewind = 1'b1;
      rewind_to_issue = 1'b1;
      install = next_held;
    end
  end

  assign install_queue = seg_queue;

  // queue write-back and slot consume
  assign write_en = commit && buffer_valid && !discard;
  assign write_queue = seg_queue;
  // a used-up buffer is marked invalid and its offset is never read again,
  // so the offset goes back without a select on the end compare
  assign write_word = {word[91:15], !end_reached, offset_next};
  assign consume = write_en && end_reached;
  assign consume_queue = seg_queue;

  // packet context
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      packet_truncated <= 1'b0;
      packet_moved <= 1'b0;
      packet_next <= 1'b0;
    end else if (commit) begin
      if (seg_first) begin
        packet_truncated <= truncate_now;
        packet_moved <= write_en && end_reached;
        packet_next <= 1'b0;
      end else begin
        packet_truncated <= packet_truncated || truncate_now;
        packet_moved <= packet_moved || (write_en && end_reached);
        packet_next <= packet_next || (packet_moved && write_en);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit && seg_first) begin
      packet_offset <= buffer_valid ? base : 14'd0;
      packet_buffer <= buffer_valid ? buffer_id : 16'd0;
    end
  end

  // pass to the cut stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= commit && link_up;
    end
  end

  // the entry index and the lane rotation leave in one copy for each lane
  // of eight bytes, to keep the select fan-out of the 512-bit data low
  assign rotate = base[5:0] - seg_skip;

  always_ff @(posedge clk) begin
    pass_index <= {8{seg_index}};
    pass_lane_rotate <= {8{rotate[5:3]}};
    pass_byte_rotate <= rotate[2:0];
    pass_final <= !carry_on;
    pass_bytes <= write_en ? bytes : 7'd0;
    pass_offset <= base[5:0];
    pass_end <= !write_en ? 7'(base[5:0]) : end_reached ? 7'd64 : {low_carry, low_sum};
    pass_full <= write_en && low_carry;
    pass_spill <= write_en && !end_reached && low_over;
    pass_address <= buffer_address;
    pass_line <= base[13:6];
    pass_line_up <= 9'(base[13:6]) + 9'd1;
    pass_gpu <= buffer_gpu;
    pass_queue <= seg_queue;
    pass_first <= seg_first;
    pass_last <= last;
    pass_clip <= end_reached;
    pass_truncated <= truncate_now || discard;
    pass_record_offset <= seg_first ? (buffer_valid ? base : 14'd0) : packet_offset;
    pass_record_buffer <= seg_first ? (buffer_valid ? buffer_id : 16'd0) : packet_buffer;
    pass_record_next <= !seg_first && (packet_next || (packet_moved && write_en));
  end

endmodule
