module rbs_write_issuer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            link_stop,
  input  logic            link_clear,
  output logic            idle,
  output logic            between,

  input  logic [7:0]      cq_valid,
  input  logic [7:0][63:0] cq_entry,
  input  logic [7:0][8:0] cq_span,
  output logic [7:0]      cq_pop,

  output logic            stg_rd_en,
  output logic [6:0]      stg_rd_line,
  input  logic [511:0]    stg_rd_data,
  output logic [6:0]      stg_info_line,
  input  logic [7:0]      stg_info_data,
  output logic            stg_release_valid,
  output logic [6:0]      stg_release_line,
  output logic [2:0]      stg_release_count,

  output logic            mk_valid,
  input  logic            mk_ready,
  output logic [2:0]      mk_gpu,
  output logic [5:0]      mk_entry,

  output logic            pw_valid,
  input  logic            pw_ready,
  output logic            pw_sop,
  output logic            pw_eop,
  output logic [127:0]    pw_hdr,
  output logic [511:0]    pw_data,
  output logic [63:0]     pw_be,
  input  logic [7:0]      pw_gpu_ready
);

  // port inputs
  logic [15:0] ready_copy;
  logic       pw_ready_q;
  logic [7:0] gpu_ready_q;

  // output buffer
  logic         out_popped;
  logic         out_shown;
  logic         out_shown_q;
  logic         out_shown_eop;
  logic [1:0]   out_count;
  logic [1:0]   out_count_now;
  logic [1:0]   out_count_next;
  logic         out_full;
  logic         out_taken;
  logic         out_head;
  logic         out_head_now;
  logic         out_flip;
  logic [15:0]  head_copy;
  logic [15:0]  flip_copy;
  logic [15:0]  head_now_copy;
  logic         out_push;
  logic         out_slot;
  logic [1:0]        out_sop;
  logic [1:0]        out_eop;
  logic [1:0][511:0] out_data;
  logic [1:0][63:0]  out_be;
  logic [1:0][67:0]  out_hdr;

  // beat read from staging, waiting in the macro output
  logic        beat_valid;
  logic        beat_valid_next;
  logic        beat_sop;
  logic        beat_eop;
  logic [63:0] beat_be;
  logic [67:0] beat_hdr;
  logic        beat_clk;
  logic        beat_hdr_clk;
  logic [63:0] beat_be_next;

  // write being read from staging
  logic [2:0] cur_left;
  logic [2:0] cur_left_next;
  logic [6:0] cur_line;
  logic [5:0] cur_end;
  logic [6:0] cur_first;
  logic [2:0] cur_lines;
  logic       cur_busy;

  // prefetched commands, two deep so that choosing the next one never waits
  // on this cycle's issue
  logic        next_valid;
  logic [62:0] next_entry;
  logic [2:0]  next_gpu;
  logic [1:0]  held_count;
  logic        held_rd;
  logic        held_wr;
  logic [1:0][62:0] held_entry;
  logic [1:0][2:0]  held_gpu;
  logic [1:0][2:0]  held_lines;
  logic [1:0][5:0]  held_end;
  logic [8:0]  write_span;
  logic [2:0]  next_lines;
  logic [5:0]  next_end;
  logic [67:0] next_hdr;

  logic read_ok;
  logic issue_cur;
  logic issue_next;

  // arbitration, writes and markers apart
  logic [7:0]  is_marker;
  logic        slot_ok;
  logic [7:0]  write_eligible;
  logic [7:0]  write_above;
  logic [7:0]  write_upper;
  logic [7:0]  write_grant;
  logic [2:0]  write_gpu;
  logic [2:0]  write_last;
  logic [62:0] write_entry;
  logic [7:0]  mark_eligible;
  logic [7:0]  mark_above;
  logic [7:0]  mark_upper;
  logic [7:0]  mark_grant;
  logic [2:0]  mark_gpu;
  logic [2:0]  mark_last;
  logic [5:0]  mark_entry;
  logic        pop_write;
  logic        pop_marker;

  // markers wait until every write chosen before them has sent pw_eop
  logic [3:0]  writes_chosen;
  logic [3:0]  writes_done;
  logic [3:0]  writes_done_next;
  logic [12:0] mark_store [4];
  logic [1:0]  mark_wr;
  logic [1:0]  mark_rd;
  logic [2:0]  mark_count;
  logic [8:0]  mark_head;
  logic [3:0]  mark_ready;
  logic        mark_due;
  logic        mark_take;
  logic        mark_space;

  // the lowest request, found with a chain of ors, since an increment would
  // carry through all eight bits
  function automatic logic [7:0] lowest(input logic [7:0] request);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int g = 1; g < 8; g++) begin
      below[g] = below[g - 1] || request[g - 1];
    end
    return request & ~below;
  endfunction

  // every write chosen before a marker has sent pw_eop
  function automatic logic writes_before_done(input logic [3:0] chosen, input logic [3:0] done);
    logic [3:0] left;
    left = chosen - done;
    return (left == 4'd0) || left[3];
  endfunction

  // byte enables from the first and last byte offsets
  function automatic logic [63:0] from_byte(input logic [5:0] first);
    return {64{1'b1}} << first;
  endfunction

  function automatic logic [63:0] to_byte(input logic [5:0] last);
    return {64{1'b1}} >> (6'd63 - last);
  endfunction

  // port inputs; pw_ready is taken in sixteen registers, each of which
  // selects one sixteenth of the output buffer, to keep the select fan-out
  // low on the way to the pw_* pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= '0;
      gpu_ready_q <= '0;
    end else begin
      ready_copy <= {16{pw_ready}};
      gpu_ready_q <= pw_gpu_ready;
    end
  end

  assign pw_ready_q = ready_copy[0];

  // output buffer: pw_ready reaches only a register, so a beat's transfer is
  // known one cycle late and the port shows the older of two entries. The
  // select of each slice is one mux of registers, the head entry or the
  // other one (flip) when the beat shown last cycle was taken.
  assign out_head = head_copy[0];
  assign out_flip = flip_copy[0];
  assign out_shown = out_head ^ out_flip;
  assign out_popped = pw_ready_q && out_shown;
  assign out_count_now = out_count - 2'(out_popped);
  assign out_head_now = out_head ^ out_popped;
  assign out_push = beat_valid && (out_count_now != 2'd2);
  assign out_slot = out_head_now ^ out_count_now[0];
  assign out_count_next = out_count_now + 2'(out_push);
  assign out_taken = pw_ready_q && out_shown_q;
  assign head_now_copy = (ready_copy & flip_copy) | (~ready_copy & head_copy);

  assign pw_valid = (out_count_now != 2'd0);
  assign pw_sop = out_sop[out_head_now];
  assign pw_eop = out_eop[out_head_now];
  assign pw_hdr[127:68] = '0;
  assign pw_hdr[67:64] = out_hdr[head_now_copy[15]][67:64];

  for (genvar part = 0; part < 16; part++) begin : g_part
    assign pw_data[32*part +: 32] = out_data[head_now_copy[part]][32*part +: 32];
    assign pw_be[4*part +: 4] = out_be[head_now_copy[part]][4*part +: 4];
    assign pw_hdr[4*part +: 4] = out_hdr[head_now_copy[part]][4*part +: 4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      out_count <= '0;
      out_full <= 1'b0;
      out_shown_q <= 1'b0;
      head_copy <= '0;
      flip_copy <= '0;
      out_shown_eop <= 1'b0;
    end else begin
      out_count <= out_count_next;
      out_full <= (out_count_next == 2'd2);
      out_shown_q <= pw_valid;
      head_copy <= {16{out_head_now}};
      flip_copy <= {16{out_head_now ^ pw_valid}};
      out_shown_eop <= pw_valid && pw_eop;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_out
    logic         slot_clk;
    logic [511:0] data;
    logic [63:0]  be;
    logic [67:0]  hdr;

    rbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_push && (out_slot == 1'(slot))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= stg_rd_data;
      be <= beat_be;
      hdr <= beat_hdr;
    end

    assign out_data[slot] = data;
    assign out_be[slot] = be;
    assign out_hdr[slot] = hdr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_sop[slot] <= 1'b0;
        out_eop[slot] <= 1'b0;
      end else if (out_push && (out_slot == 1'(slot))) begin
        out_sop[slot] <= beat_sop;
        out_eop[slot] <= beat_eop;
      end
    end
  end

  // staging read: a new line is read only when the macro output is free or
  // moves into the output buffer in this cycle, since the macro holds it
  // (read_ok is !beat_valid || out_push, taken from registers alone)
  assign read_ok = !beat_valid || !out_full || out_taken;
  assign cur_busy = (cur_left != 3'd0);
  assign issue_cur = read_ok && cur_busy;
  assign issue_next = read_ok && !cur_busy && next_valid && !link_stop;

  assign stg_rd_en = issue_cur || issue_next;
  assign stg_rd_line = cur_busy ? cur_line : next_entry[62:56];
  // queue and last bit are read from staging as the write starts, to keep
  // the read out of the choice. The first line stays in staging until the
  // write ends.
  assign stg_info_line = next_entry[62:56];

  // head command decode
  assign next_hdr = {stg_info_data, next_gpu, 9'(next_entry[55:48]) + 9'd1, next_entry[47:0]};

  always_comb begin
    if (issue_next) begin
      beat_be_next = from_byte(next_entry[5:0]);
      if (next_lines == 3'd1) begin
        beat_be_next = beat_be_next & to_byte(next_end);
      end
    end else if (cur_left == 3'd1) begin
      beat_be_next = to_byte(cur_end);
    end else begin
      beat_be_next = {64{1'b1}};
    end
  end

  assign beat_valid_next = stg_rd_en || (beat_valid && !out_push);

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      beat_valid <= 1'b0;
      beat_sop <= 1'b0;
      beat_eop <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      if (stg_rd_en) begin
        beat_sop <= issue_next;
        beat_eop <= issue_next ? (next_lines == 3'd1) : (cur_left == 3'd1);
      end
    end
  end

  rbs_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (stg_rd_en),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  rbs_clock_gate u_beat_hdr_gate (
    .clk         (clk),
    .enable      (issue_next),
    .test_enable (scan_en),
    .gclk        (beat_hdr_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_be <= beat_be_next;
  end

  always_ff @(posedge beat_hdr_clk) begin
    beat_hdr <= next_hdr;
  end

  // current write
  always_comb begin
    if (issue_next) begin
      cur_left_next = next_lines - 3'd1;
    end else if (issue_cur) begin
      cur_left_next = cur_left - 3'd1;
    end else begin
      cur_left_next = cur_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      cur_left <= '0;
    end else begin
      cur_left <= cur_left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      cur_line <= next_entry[62:56] + 7'd1;
      cur_end <= next_end;
      cur_first <= next_entry[62:56];
      cur_lines <= next_lines;
    end else if (issue_cur) begin
      cur_line <= cur_line + 7'd1;
    end
  end

  // lines go back to the ring once the write's last line has been read
  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      stg_release_valid <= 1'b0;
    end else begin
      stg_release_valid <= (issue_next && next_lines == 3'd1) || (issue_cur && cur_left == 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next) begin
      stg_release_line <= next_entry[62:56];
      stg_release_count <= 3'd1;
    end else begin
      stg_release_line <= cur_first;
      stg_release_count <= cur_lines;
    end
  end

  // round robin over the command queues, once for writes and once for
  // markers, so a marker never takes a write's turn; a write needs its GPU
  // ready and room among the waiting markers for a marker.
  // A write is chosen only when it can be read from staging in the next
  // cycle: nothing is held and the current write is on its last line, or
  // the one held has a single line and nothing is being read. Its GPU's
  // pw_gpu_ready is then sampled two cycles before its first beat shows.
  assign slot_ok = ((held_count == 2'd0) && (cur_left <= 3'd1))
                || ((held_count == 2'd1) && (cur_left == 3'd0) && (next_lines == 3'd1));

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      is_marker[g] = cq_entry[g][63];
      write_eligible[g] = cq_valid[g] && !link_stop && !is_marker[g] && gpu_ready_q[g] && slot_ok;
      mark_eligible[g] = cq_valid[g] && !link_stop && is_marker[g] && mark_space;
      write_above[g] = (3'(g) > write_last);
      mark_above[g] = (3'(g) > mark_last);
    end
  end

  assign write_upper = write_eligible & write_above;
  assign write_grant = (write_upper != '0) ? lowest(write_upper) : lowest(write_eligible);
  assign mark_upper = mark_eligible & mark_above;
  assign mark_grant = (mark_upper != '0) ? lowest(mark_upper) : lowest(mark_eligible);
  assign cq_pop = write_grant | mark_grant;
  assign pop_write = (write_grant != '0);
  assign pop_marker = (mark_grant != '0);

  always_comb begin
    write_gpu = '0;
    write_entry = '0;
    mark_gpu = '0;
    mark_entry = '0;
    for (int g = 0; g < 8; g++) begin
      if (write_grant[g]) begin
        write_gpu = 3'(g);
      end
      if (mark_grant[g]) begin
        mark_gpu = 3'(g);
      end
      write_entry = write_entry | (cq_entry[g][62:0] & {63{write_grant[g]}});
      mark_entry = mark_entry | (cq_entry[g][5:0] & {6{mark_grant[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      write_last <= 3'd7;
      mark_last <= 3'd7;
    end else begin
      if (pop_write) begin
        write_last <= write_gpu;
      end
      if (pop_marker) begin
        mark_last <= mark_gpu;
      end
    end
  end

  // lines and last byte of a write come from its span, which each queue
  // head carries
  always_comb begin
    write_span = '0;
    for (int g = 0; g < 8; g++) begin
      write_span = write_span | (cq_span[g] & {9{write_grant[g]}});
    end
  end

  assign next_valid = (held_count != 2'd0);
  assign next_entry = held_entry[held_rd];
  assign next_gpu = held_gpu[held_rd];
  assign next_lines = held_lines[held_rd];
  assign next_end = held_end[held_rd];

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      held_count <= '0;
      held_rd <= 1'b0;
      held_wr <= 1'b0;
    end else begin
      held_count <= held_count + 2'(pop_write) - 2'(issue_next);
      held_rd <= held_rd ^ issue_next;
      held_wr <= held_wr ^ pop_write;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_held
    logic        slot_clk;
    logic [62:0] entry;
    logic [2:0]  gpu;
    logic [2:0]  lines;
    logic [5:0]  last_byte;

    rbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (pop_write && (held_wr == 1'(slot))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= write_entry;
      gpu <= write_gpu;
      lines <= write_span[8:6] + 3'd1;
      last_byte <= write_span[5:0];
    end

    assign held_entry[slot] = entry;
    assign held_gpu[slot] = gpu;
    assign held_lines[slot] = lines;
    assign held_end[slot] = last_byte;
  end

  // epoch markers
  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      writes_chosen <= '0;
      writes_done <= '0;
    end else begin
      writes_chosen <= writes_chosen + 4'(pop_write);
      writes_done <= writes_done_next;
    end
  end

  assign writes_done_next = writes_done + 4'(pw_ready_q && out_shown_eop);

  // every stored marker is checked against the writes done of the next
  // cycle into a register of its own, and the head's result is selected.
  // A due marker stays due until its entry is reused, because it can wait
  // behind mk_ready while any number of later writes complete, and the 4-bit
  // counts would wrap past it.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (pop_marker && mark_wr == 2'(m)) begin
        mark_ready[m] <= writes_before_done(writes_chosen, writes_done_next);
      end else begin
        mark_ready[m] <= mark_ready[m] || writes_before_done(mark_store[m][3:0], writes_done_next);
      end
    end
  end

  assign mark_space = (mark_count != 3'd4);
  assign mark_head = mark_store[mark_rd][12:4];
  assign mark_due = (mark_count != 3'd0) && mark_ready[mark_rd];
  assign mark_take = mark_due && (!mk_valid || mk_ready);

  always_ff @(posedge clk) begin
    if (pop_marker) begin
      mark_store[mark_wr] <= {mark_gpu, mark_entry, writes_chosen};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      mark_wr <= '0;
      mark_rd <= '0;
      mark_count <= '0;
    end else begin
      mark_wr <= mark_wr + 2'(pop_marker);
      mark_rd <= mark_rd + 2'(mark_take);
      if (pop_marker && !mark_take) begin
        mark_count <= mark_count + 3'd1;
      end else if (mark_take && !pop_marker) begin
        mark_count <= mark_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      mk_valid <= 1'b0;
    end else if (mark_take) begin
      mk_valid <= 1'b1;
    end else if (mk_ready) begin
      mk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    // the head is loaded whenever the output is free, which keeps the
    // marker's due check off the load; it counts only with mk_valid
    if (!mk_valid || mk_ready) begin
      mk_gpu <= mark_head[8:6];
      mk_entry <= mark_head[5:0];
    end
  end

  // link reset handshake; idle is only given while link_stop holds, since
  // then no write starts in the cycle that it describes
  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      idle <= 1'b1;
      between <= 1'b1;
    end else begin
      idle <= link_stop && !cur_busy && !beat_valid && (out_count_now == 2'd0);
      between <= !cur_busy;
    end
  end

  sop_carries_header : assert property (@(posedge clk) disable iff (!rst_n)
    pw_valid && pw_sop |-> pw_hdr[56:48] != 9'd0);

  writes_in_flight : assert property (@(posedge clk) disable iff (!rst_n || link_clear)
    4'(writes_chosen - writes_done) <= 4'd6);

endmodule
