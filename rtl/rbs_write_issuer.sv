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
  logic       pw_ready_q;
  logic [7:0] gpu_ready_q;

  // output buffer
  logic         out_popped;
  logic         out_shown;
  logic         out_shown_eop;
  logic [1:0]   out_count;
  logic [1:0]   out_count_now;
  logic [1:0]   out_count_next;
  logic         out_head;
  logic         out_head_now;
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

  // prefetched head command
  logic        next_valid;
  logic [62:0] next_entry;
  logic [2:0]  next_gpu;
  logic        next_clk;
  logic [8:0]  next_span;
  logic [2:0]  next_lines;
  logic [5:0]  next_end;
  logic [67:0] next_hdr;

  logic read_ok;
  logic issue_cur;
  logic issue_next;

  // arbitration
  logic [7:0]  is_marker;
  logic [7:0]  eligible;
  logic [7:0]  above_last;
  logic [7:0]  upper;
  logic [7:0]  grant;
  logic [2:0]  grant_gpu;
  logic [2:0]  last_gpu;
  logic [63:0] grant_entry;
  logic        slot_ok;
  logic        pop_write;
  logic        pop_marker;

  // markers wait until every write chosen before them has sent pw_eop
  logic [3:0]  writes_chosen;
  logic [3:0]  writes_done;
  logic [12:0] mark_store [4];
  logic [1:0]  mark_wr;
  logic [1:0]  mark_rd;
  logic [2:0]  mark_count;
  logic [12:0] mark_head;
  logic [3:0]  mark_wait;
  logic        mark_due;
  logic        mark_take;
  logic        mark_space;

  // byte enables from the first and last byte offsets
  function automatic logic [63:0] from_byte(input logic [5:0] first);
    return {64{1'b1}} << first;
  endfunction

  function automatic logic [63:0] to_byte(input logic [5:0] last);
    return {64{1'b1}} >> (6'd63 - last);
  endfunction

  // port inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_ready_q <= 1'b0;
      gpu_ready_q <= '0;
    end else begin
      pw_ready_q <= pw_ready;
      gpu_ready_q <= pw_gpu_ready;
    end
  end

  // output buffer: pw_ready reaches only a register, so a beat's transfer is
  // known one cycle late and the port shows the older of two entries
  assign out_popped = pw_ready_q && out_shown;
  assign out_count_now = out_count - 2'(out_popped);
  assign out_head_now = out_head ^ out_popped;
  assign out_push = beat_valid && (out_count_now != 2'd2);
  assign out_slot = out_head_now ^ out_count_now[0];
  assign out_count_next = out_count_now + 2'(out_push);

  assign pw_valid = (out_count_now != 2'd0);
  assign pw_sop = out_sop[out_head_now];
  assign pw_eop = out_eop[out_head_now];
  assign pw_data = out_data[out_head_now];
  assign pw_be = out_be[out_head_now];
  assign pw_hdr = {60'd0, out_hdr[out_head_now]};

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      out_count <= '0;
      out_head <= 1'b0;
      out_shown <= 1'b0;
      out_shown_eop <= 1'b0;
    end else begin
      out_count <= out_count_next;
      out_head <= out_head_now;
      out_shown <= pw_valid;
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
  assign read_ok = !beat_valid || out_push;
  assign cur_busy = (cur_left != 3'd0);
  assign issue_cur = read_ok && cur_busy;
  assign issue_next = read_ok && !cur_busy && next_valid && !link_stop;

  assign stg_rd_en = issue_cur || issue_next;
  assign stg_rd_line = cur_busy ? cur_line : next_entry[62:56];
  assign stg_info_line = next_entry[62:56];

  // head command decode
  assign next_span = 9'(next_entry[5:0]) + 9'(next_entry[55:48]);
  assign next_lines = next_span[8:6] + 3'd1;
  assign next_end = next_span[5:0];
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

  // round robin over the command queues; a write needs its GPU ready and a
  // free head slot, a marker needs room among the waiting markers
  assign slot_ok = !next_valid || issue_next;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      is_marker[g] = cq_entry[g][63];
      eligible[g] = cq_valid[g] && !link_stop && (is_marker[g] ? mark_space : (gpu_ready_q[g] && slot_ok));
      above_last[g] = (3'(g) > last_gpu);
    end
  end

  assign upper = eligible & above_last;
  assign grant = (upper != '0) ? (upper & (~upper + 8'd1)) : (eligible & (~eligible + 8'd1));
  assign cq_pop = grant;

  always_comb begin
    grant_gpu = '0;
    grant_entry = '0;
    for (int g = 0; g < 8; g++) begin
      if (grant[g]) begin
        grant_gpu = 3'(g);
      end
      grant_entry = grant_entry | (cq_entry[g] & {64{grant[g]}});
    end
  end

  assign pop_write = ((grant & ~is_marker) != '0);
  assign pop_marker = ((grant & is_marker) != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      last_gpu <= 3'd7;
    end else if (grant != '0) begin
      last_gpu <= grant_gpu;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      next_valid <= 1'b0;
    end else if (pop_write) begin
      next_valid <= 1'b1;
    end else if (issue_next) begin
      next_valid <= 1'b0;
    end
  end

  rbs_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (pop_write),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_entry <= grant_entry[62:0];
    next_gpu <= grant_gpu;
  end

  // epoch markers
  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      writes_chosen <= '0;
      writes_done <= '0;
    end else begin
      writes_chosen <= writes_chosen + 4'(pop_write);
      writes_done <= writes_done + 4'(pw_ready_q && out_shown_eop);
    end
  end

  assign mark_space = (mark_count != 3'd4);
  assign mark_head = mark_store[mark_rd];
  assign mark_wait = mark_head[3:0] - writes_done;
  assign mark_due = (mark_count != 3'd0) && ((mark_wait == 4'd0) || mark_wait[3]);
  assign mark_take = mark_due && (!mk_valid || mk_ready);

  always_ff @(posedge clk) begin
    if (pop_marker) begin
      mark_store[mark_wr] <= {grant_gpu, grant_entry[5:0], writes_chosen};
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
      mark_count <= mark_count + 3'(pop_marker) - 3'(mark_take);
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
    if (mark_take) begin
      mk_gpu <= mark_head[12:10];
      mk_entry <= mark_head[9:4];
    end
  end

  // link reset handshake
  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      idle <= 1'b1;
      between <= 1'b1;
    end else begin
      idle <= (cur_left_next == 3'd0) && !beat_valid_next && (out_count_next == 2'd0);
      between <= (cur_left_next == 3'd0);
    end
  end

  sop_carries_header : assert property (@(posedge clk) disable iff (!rst_n)
    pw_valid && pw_sop |-> pw_hdr[56:48] != 9'd0);

  writes_in_flight : assert property (@(posedge clk) disable iff (!rst_n || link_clear)
    4'(writes_chosen - writes_done) <= 4'd5);

endmodule
