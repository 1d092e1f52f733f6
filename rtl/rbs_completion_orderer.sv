module rbs_completion_orderer #(
  parameter int EPOCH_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n_async,
  input  logic        scan_en,
  input  logic        link_stop,
  input  logic        link_clear,
  output logic        idle,
  input  logic [15:0] flush_timeout,

  input  logic        epoch_valid,
  input  logic [13:0] epoch_data,
  output logic        epoch_pop,

  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_pop,

  input  logic        mk_valid,
  output logic        mk_ready,
  input  logic [2:0]  mk_gpu,
  input  logic [5:0]  mk_entry,

  output logic        fl_req_valid,
  input  logic        fl_req_ready,
  output logic [2:0]  fl_req_gpu,
  output logic [9:0]  fl_req_tag,
  input  logic        fl_cpl_valid,
  input  logic [9:0]  fl_cpl_tag,
  input  logic        fl_cpl_err,

  output logic        cr_valid,
  input  logic        cr_ready,
  output logic [63:0] cr_data,

  output logic [9:0]  records_released_gray,
  output logic [6:0]  epochs_released_gray,

  output logic [5:0]  flush_errors_gray,
  output logic [5:0]  flush_timeouts_gray,
  output logic [5:0]  unexpected_gray,
  output logic [5:0]  records_gray
);

  localparam int N = EPOCH_ENTRIES;
  localparam int EW = $clog2(N);

  generate
    if (N < 16 || N > 48) begin : g_entries_check
      rbs_completion_orderer_epoch_entries_out_of_range u_entries_check ();
    end
  endgenerate

  // port inputs
  logic       fl_req_ready_q;
  logic       cpl_valid_q;
  logic [9:0] cpl_tag_q;
  logic       cpl_err_q;
  logic       cr_ready_q;

  // epoch table: per entry, and per entry and GPU
  logic [N-1:0][7:0]   gen;
  logic [N-1:0]        failed;
  logic [N-1:0]        armed;
  logic [N-1:0][7:0]   sent;
  logic [N-1:0][7:0]   done;
  logic [N-1:0][7:0]   busy0;
  logic [N-1:0][7:0]   busy1;
  logic [N-1:0]        expire;
  logic [N-1:0][7:0]   timed;

  // flush timer
  logic [15:0] now;
  logic [15:0] limit;
  logic [15:0] limit_used;
  logic [15:0] limit_less_one;
  logic [15:0] rem;
  logic [15:0] soonest;
  logic [15:0] after_last;
  logic        use_last;
  logic [15:0] arm_deadline;

  // markers
  logic       mk_take;
  logic       mk_busy;
  logic       mk_fail;
  logic [9:0] mk_tag;

  // flush request buffer
  logic       fl_popped;
  logic       fl_shown;
  logic [1:0] fl_count;
  logic [1:0] fl_count_now;
  logic [1:0] fl_count_next;
  logic       fl_head;
  logic       fl_head_now;
  logic       fl_push;
  logic       fl_slot;
  logic [2:0] fl_gpu_store [2];
  logic [9:0] fl_tag_store [2];
  logic [9:0] xfer_tag;
  logic       xfer;
  logic       xfer_gen;
  logic [5:0] xfer_entry;
  logic [2:0] xfer_gpu;

  // completions
  logic       cpl_gen;
  logic [5:0] cpl_entry;
  logic [2:0] cpl_gpu;
  logic       cpl_in_range;
  logic       cpl_busy;
  logic       cpl_live;

  // events
  logic [3:0] timeouts_counted;
  logic [8:0] timeouts_arrived;
  logic [8:0] timeouts_sent;
  logic [3:0] timeouts_now;
  logic [7:0] timed_any;
  logic [7:0] timed_seen;
  logic       failed_seen;
  logic       ev_flush_error;
  logic       ev_timeout;
  logic       ev_unexpected;
  logic       ev_record;

  // release of the oldest epoch
  logic [5:0] oldest;
  logic       complete_now;
  logic       complete_q;
  logic       releasing;
  logic [4:0] rel_left;
  logic       rel_first;
  logic       rel_failed;
  logic       rel_open;
  logic       rel_empty;
  logic       carry;
  logic       rel_start;
  logic       rel_finish;
  logic [N-1:0] rel_hit;

  // record banks
  logic [9:0]  rec_wr;
  logic [9:0]  rec_rd;
  logic        rec_write;
  logic        rec_read;
  logic [1:0]  bank_en;
  logic [1:0]  bank_wr;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_data [2];

  // record waiting in a bank output
  logic       beat_valid;
  logic       beat_valid_next;
  logic       beat_bank;
  logic       beat_failed;
  logic       beat_move;
  logic [63:0] beat_record;

  // record output buffer
  logic        cr_popped;
  logic        cr_shown;
  logic [1:0]  cr_count;
  logic [1:0]  cr_count_now;
  logic [1:0]  cr_count_next;
  logic        cr_head;
  logic        cr_head_now;
  logic        cr_slot;
  logic [1:0][63:0] cr_store;

  // credits
  logic [9:0] records_released;
  logic [9:0] records_released_next;
  logic [6:0] epochs_released;
  logic [6:0] epochs_released_next;

  // port inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_req_ready_q <= 1'b0;
      cpl_valid_q <= 1'b0;
      cr_ready_q <= 1'b0;
    end else begin
      fl_req_ready_q <= fl_req_ready;
      cpl_valid_q <= fl_cpl_valid;
      cr_ready_q <= cr_ready;
    end
  end

  always_ff @(posedge clk) begin
    cpl_tag_q <= fl_cpl_tag;
    cpl_err_q <= fl_cpl_err;
  end

  // flush requests: one per marker, tag {generation, entry, gpu}
  assign fl_popped = fl_req_ready_q && fl_shown;
  assign fl_count_now = fl_count - 2'(fl_popped);
  assign fl_head_now = fl_head ^ fl_popped;
  assign fl_slot = fl_head_now ^ fl_count_now[0];

  assign mk_ready = !link_stop && (fl_count_now != 2'd2);
  assign mk_take = mk_valid && mk_ready;
  assign mk_busy = gen[mk_entry[EW-1:0]][mk_gpu] ? busy1[mk_entry[EW-1:0]][mk_gpu] : busy0[mk_entry[EW-1:0]][mk_gpu];
  assign mk_fail = mk_take && mk_busy;
  assign mk_tag = {gen[mk_entry[EW-1:0]][mk_gpu], mk_entry, mk_gpu};

  assign fl_push = mk_take && !mk_busy;
  assign fl_count_next = fl_count_now + 2'(fl_push);

  assign fl_req_valid = (fl_count_now != 2'd0);
  assign fl_req_gpu = fl_gpu_store[fl_head_now];
  assign fl_req_tag = fl_tag_store[fl_head_now];

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      fl_count <= '0;
      fl_head <= 1'b0;
      fl_shown <= 1'b0;
    end else begin
      fl_count <= fl_count_next;
      fl_head <= fl_head_now;
      fl_shown <= fl_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fl_push) begin
      fl_gpu_store[fl_slot] <= mk_gpu;
      fl_tag_store[fl_slot] <= mk_tag;
    end
  end

  // the transferred request is still in its slot in the cycle that learns of it
  assign xfer = fl_popped;
  assign xfer_tag = fl_tag_store[fl_head];
  assign xfer_gen = xfer_tag[9];
  assign xfer_entry = xfer_tag[8:3];
  assign xfer_gpu = xfer_tag[2:0];

  // completions
  assign cpl_gen = cpl_tag_q[9];
  assign cpl_entry = cpl_tag_q[8:3];
  assign cpl_gpu = cpl_tag_q[2:0];
  assign cpl_in_range = (cpl_entry < 6'(N));
  assign cpl_busy = cpl_in_range && (cpl_gen ? busy1[cpl_entry[EW-1:0]][cpl_gpu] : busy0[cpl_entry[EW-1:0]][cpl_gpu]);
  assign cpl_live = cpl_busy && (cpl_gen == gen[cpl_entry[EW-1:0]][cpl_gpu]) && sent[cpl_entry[EW-1:0]][cpl_gpu]
    && !done[cpl_entry[EW-1:0]][cpl_gpu];

  // flush timer: every new deadline lies after all earlier ones, so at most
  // one entry expires per cycle even after FLUSH_TIMEOUT is lowered. rem
  // counts down to the latest deadline given; soonest is now + limit_used
  // and after_last the cycle after the latest deadline, all in registers.
  assign use_last = (rem >= limit_used);
  assign arm_deadline = use_last ? after_last : soonest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      limit <= 16'd1;
      limit_used <= 16'd1;
      limit_less_one <= '0;
      soonest <= 16'd1;
    end else begin
      now <= now + 16'd1;
      limit <= (flush_timeout == 16'd0) ? 16'd1 : flush_timeout;
      limit_used <= limit;
      limit_less_one <= limit - 16'd1;
      soonest <= now + limit + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      rem <= '0;
      after_last <= '0;
    end else if (xfer) begin
      rem <= use_last ? rem : limit_less_one;
      after_last <= use_last ? after_last + 16'd1 : soonest + 16'd1;
    end else if (rem != 16'd0) begin
      rem <= rem - 16'd1;
    end
  end

  // per entry state
  for (genvar e = 0; e < N; e++) begin : g_entry
    logic        arm_hit;
    logic        deadline_clk;
    logic [15:0] deadline;
    logic [7:0]  mk_hit;
    logic [7:0]  xfer_hit;
    logic [7:0]  cpl_hit;
    logic [7:0]  live;
    logic [7:0]  answered;
    logic [7:0]  sent_next;
    logic [7:0]  busy0_next;
    logic [7:0]  busy1_next;
    logic [7:0]  own_only;

    assign arm_hit = xfer && (xfer_entry == 6'(e));
    assign expire[e] = armed[e] && (deadline == now);
    assign rel_hit[e] = rel_finish && (oldest == 6'(e));

    for (genvar g = 0; g < 8; g++) begin : g_gpu
      assign mk_hit[g] = mk_take && (mk_entry == 6'(e)) && (mk_gpu == 3'(g));
      assign xfer_hit[g] = arm_hit && (xfer_gpu == 3'(g));
      assign cpl_hit[g] = cpl_valid_q && (cpl_entry == 6'(e)) && (cpl_gpu == 3'(g));
    end

    assign live = sent[e] & ~done[e];
    for (genvar g = 0; g < 8; g++) begin : g_answered
      assign answered[g] = cpl_hit[g] && (cpl_gen == gen[e][g]) && live[g];
    end
    assign timed[e] = {8{expire[e]}} & live & ~answered;

    rbs_clock_gate u_deadline_gate (
      .clk         (clk),
      .enable      (arm_hit),
      .test_enable (scan_en),
      .gclk        (deadline_clk)
    );

    always_ff @(posedge deadline_clk) begin
      deadline <= arm_deadline;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || link_clear || rel_hit[e]) begin
        armed[e] <= 1'b0;
      end else if (arm_hit) begin
        armed[e] <= 1'b1;
      end else if (expire[e]) begin
        armed[e] <= 1'b0;
      end
    end

    // a read sent is awaited until answered or timed out; a marker whose
    // tag is still out of use fails at once and sends nothing
    assign sent_next = (!rst_n || link_clear || rel_hit[e]) ? '0 : (sent[e] | xfer_hit | (mk_hit & {8{mk_busy}}));

    always_ff @(posedge clk) begin
      sent[e] <= sent_next;
      if (!rst_n || link_clear || rel_hit[e]) begin
        done[e] <= '0;
      end else begin
        done[e] <= done[e] | answered | timed[e] | (mk_hit & {8{mk_busy}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || link_clear || rel_hit[e]) begin
        failed[e] <= 1'b0;
      end else if (((answered & {8{cpl_err_q}}) | timed[e] | (mk_hit & {8{mk_busy}})) != '0) begin
        failed[e] <= 1'b1;
      end
    end

    // a tag stays busy from its transfer to its completion, also across a
    // time-out and a link clear; only a clk_pcie reset frees it
    assign busy0_next = (busy0[e] | (xfer_hit & {8{!xfer_gen}})) & ~(cpl_hit & {8{!cpl_gen}});
    assign busy1_next = (busy1[e] | (xfer_hit & {8{xfer_gen}})) & ~(cpl_hit & {8{cpl_gen}});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy0[e] <= '0;
        busy1[e] <= '0;
      end else begin
        busy0[e] <= busy0_next;
        busy1[e] <= busy1_next;
      end
    end

    // Each entry keeps one generation per GPU. While the pair has no read
    // of the entry's present use, neither sent nor failed at once, it takes
    // the other generation as soon as a tag of its own is out and the
    // other's is free, so that a marker fails at once only while the tags
    // of both generations are out. The generation holds from the marker to
    // the release or link clear, which the completions are matched against.
    // The busy vectors are taken after this cycle's transfer and
    // completion, so the change is made in the cycle that frees the tag.
    for (genvar g = 0; g < 8; g++) begin : g_generation
      assign own_only[g] = gen[e][g] ? (busy1_next[g] && !busy0_next[g]) : (busy0_next[g] && !busy1_next[g]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          gen[e][g] <= 1'b0;
        end else if (!sent_next[g] && !mk_hit[g] && own_only[g]) begin
          gen[e][g] <= !gen[e][g];
        end
      end
    end
  end

  // events
  always_comb begin
    timed_any = '0;
    for (int e = 0; e < N; e++) begin
      timed_any = timed_any | timed[e];
    end
  end

  // time-outs are counted a cycle later, out of the expiry's path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timed_seen <= '0;
      failed_seen <= 1'b0;
    end else begin
      timed_seen <= timed_any;
      failed_seen <= mk_fail;
    end
  end

  always_comb begin
    timeouts_now = 4'(failed_seen);
    for (int g = 0; g < 8; g++) begin
      timeouts_now = timeouts_now + 4'(timed_seen[g]);
    end
  end

  // time-outs go out as one event per cycle; the count of a cycle's
  // time-outs is registered before it is added, and the time-outs still to
  // send are the difference of two counts, which only needs a compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeouts_counted <= '0;
      timeouts_arrived <= '0;
      timeouts_sent <= '0;
    end else begin
      timeouts_counted <= timeouts_now;
      timeouts_arrived <= timeouts_arrived + 9'(timeouts_counted);
      if (ev_timeout) begin
        timeouts_sent <= timeouts_sent + 9'd1;
      end
    end
  end

  assign ev_timeout = (timeouts_arrived != timeouts_sent);
  assign ev_record = cr_popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_flush_error <= 1'b0;
      ev_unexpected <= 1'b0;
    end else begin
      ev_flush_error <= cpl_valid_q && cpl_live && cpl_err_q;
      ev_unexpected <= cpl_valid_q && !cpl_busy;
    end
  end

  rbs_event_count u_flush_errors (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n_async (cfg_rst_n_async),
    .event_pulse     (ev_flush_error),
    .gray            (flush_errors_gray)
  );

  rbs_event_count u_flush_timeouts (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n_async (cfg_rst_n_async),
    .event_pulse     (ev_timeout),
    .gray            (flush_timeouts_gray)
  );

  rbs_event_count u_unexpected (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n_async (cfg_rst_n_async),
    .event_pulse     (ev_unexpected),
    .gray            (unexpected_gray)
  );

  rbs_event_count u_records (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n_async (cfg_rst_n_async),
    .event_pulse     (ev_record),
    .gray            (records_gray)
  );

  // the oldest epoch is complete once every GPU in its mask is done; the
  // epoch FIFO keeps its head until the epoch is released
  assign complete_now = epoch_valid && ((~epoch_data[7:0] | done[oldest[EW-1:0]]) == 8'hff);
  assign rel_start = complete_q && !releasing && !link_stop;
  assign rel_finish = releasing && (rel_left == 5'd0) && !link_stop;
  assign epoch_pop = rel_finish;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      complete_q <= 1'b0;
      releasing <= 1'b0;
      oldest <= '0;
      carry <= 1'b0;
    end else begin
      complete_q <= complete_now && !releasing && !rel_start;
      if (rel_start) begin
        releasing <= 1'b1;
      end else if (rel_finish) begin
        releasing <= 1'b0;
      end
      if (rel_finish) begin
        oldest <= (oldest == 6'(N - 1)) ? 6'd0 : oldest + 6'd1;
        carry <= rel_open && (rel_failed || (carry && rel_empty));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rel_start) begin
      rel_left <= epoch_data[12:8];
      rel_first <= 1'b1;
      rel_failed <= failed[oldest[EW-1:0]];
      rel_open <= epoch_data[13];
      rel_empty <= (epoch_data[12:8] == 5'd0);
    end else if (rec_read) begin
      rel_left <= rel_left - 5'd1;
      rel_first <= 1'b0;
    end
  end

  // record banks: records alternate between the banks, a write wins a bank
  // conflict and the release reads one cycle later
  assign rec_write = record_valid;
  assign record_pop = record_valid;
  assign beat_move = beat_valid && (cr_count_now != 2'd2);
  assign rec_read = releasing && (rel_left != 5'd0) && !link_stop
    && (rec_rd != rec_wr)
    && !(rec_write && (rec_wr[0] == rec_rd[0]))
    && (!beat_valid || beat_move);

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      rec_wr <= '0;
      rec_rd <= '0;
    end else begin
      rec_wr <= rec_wr + 10'(rec_write);
      rec_rd <= rec_rd + 10'(rec_read);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_wr[b] = rec_write && (rec_wr[0] == 1'(b));
    assign bank_en[b] = bank_wr[b] || (rec_read && (rec_rd[0] == 1'(b)));
    assign bank_addr[b] = bank_wr[b] ? rec_wr[8:1] : rec_rd[8:1];

    rbs_ram_256x64 u_ram (
      .clk     (clk),
      .en      (bank_en[b]),
      .wr      (bank_wr[b]),
      .addr    (bank_addr[b]),
      .wr_data (record_data),
      .rd_data (bank_data[b]),
      .test_enable (scan_en)
    );
  end

  // record read, waiting in its bank output
  assign beat_valid_next = rec_read || (beat_valid && !beat_move);
  assign beat_record = bank_data[beat_bank];

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_read) begin
      beat_bank <= rec_rd[0];
      beat_failed <= rel_failed || (rel_first && carry);
    end
  end

  // record output buffer, as for the posted writes
  assign cr_popped = cr_ready_q && cr_shown;
  assign cr_count_now = cr_count - 2'(cr_popped);
  assign cr_head_now = cr_head ^ cr_popped;
  assign cr_slot = cr_head_now ^ cr_count_now[0];
  assign cr_count_next = cr_count_now + 2'(beat_move);

  assign cr_valid = (cr_count_now != 2'd0);
  assign cr_data = cr_store[cr_head_now];

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      cr_count <= '0;
      cr_head <= 1'b0;
      cr_shown <= 1'b0;
    end else begin
      cr_count <= cr_count_next;
      cr_head <= cr_head_now;
      cr_shown <= cr_valid;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_cr
    logic        slot_clk;
    logic [63:0] record;

    rbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_move && (cr_slot == 1'(slot))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      record <= {beat_record[63:53], beat_record[52] || beat_failed, beat_record[51:0]};
    end

    assign cr_store[slot] = record;
  end

  // credits back to clk_rx: bank slots freed and epochs released
  assign records_released_next = records_released + 10'(rec_read);
  assign epochs_released_next = epochs_released + 7'(rel_finish);

  // the credits are cleared by the link clear only, as clk_rx reads them
  // through a reset of this side
  always_ff @(posedge clk) begin
    if (link_clear) begin
      records_released <= '0;
      records_released_gray <= '0;
      epochs_released <= '0;
      epochs_released_gray <= '0;
    end else begin
      records_released <= records_released_next;
      records_released_gray <= records_released_next ^ (records_released_next >> 1);
      epochs_released <= epochs_released_next;
      epochs_released_gray <= epochs_released_next ^ (epochs_released_next >> 1);
    end
  end

  // link reset handshake
  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      idle <= 1'b1;
    end else begin
      idle <= (fl_count_next == 2'd0) && (cr_count_next == 2'd0) && !beat_valid_next;
    end
  end

  one_expiry_per_cycle : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(expire));

  banks_never_overflow : assert property (@(posedge clk) disable iff (!rst_n || link_clear)
    rec_write |-> 10'(rec_wr - rec_rd) < 10'd512);

  markers_for_open_entries : assert property (@(posedge clk) disable iff (!rst_n)
    mk_valid |-> mk_entry < 6'(N));

endmodule
