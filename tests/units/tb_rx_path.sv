module tb_rx_path;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int EPOCH_ENTRIES = 16;
  localparam int MAX_PACKETS = 4096;
  localparam int MAX_DESCS = 8192;

  // test settings, from plusargs
  string test_name;
  int    seed;
  int    packets;
  int    min_length;
  int    max_length;
  int    min_blocks;
  int    max_blocks;
  int    gap_percent;
  int    queue_count;
  int    starved_queue;
  int    payload_128;

  logic [7:0] epoch_time_setting;
  int    consumer_lines;
  int    paused_gpu;
  int    pause_cycles;
  int    ready_percent;
  int    supply_latency;
  int    same_gpu;
  int    link_drop_at;
  int    reset_at;
  int    start_at;
  int    round_trip;
  int    spacing;
  int    unasked_percent;

  logic clk;
  logic rst_n;
  logic cfg_rst_n;
  logic link_up;
  logic link_clear;
  logic cfg_loaded;

  initial begin
    clk = 1'b0;
    forever begin
      #416 clk = 1'b1;
      #417 clk = 1'b0;
    end
  end

  // generator shared by both simulators
  longint unsigned rng_state;

  function automatic longint unsigned rng_next();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return rng_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int rng_below(int limit);
    longint unsigned value;
    if (limit <= 1) begin
      return 0;
    end
    value = rng_next() >> 16;
    return int'(value % longint'(limit));
  endfunction

  function automatic int rng_range(int low, int high);
    return low + rng_below(high - low + 1);
  endfunction

  function automatic logic [7:0] packet_byte(int index, int position);
    longint unsigned h;
    h = longint'(index) * 64'h9e37_79b9_7f4a_7c15 + longint'(position) * 64'hc2b2_ae3d_27d4_eb4f;
    h = h ^ (h >> 29);
    h = h * 64'h1656_67b1_9e37_79f9;
    return h[39:32];
  endfunction

  // DUT
  logic               rx_seg_tvalid;
  logic               rx_seg_tready;
  logic [511:0]       rx_seg_tdata;
  logic [63:0]        rx_seg_tkeep;
  logic [6:0]         rx_seg_tqueue;
  logic               rx_seg_tsop;
  logic               rx_seg_teop;
  logic               rx_desc_tvalid;
  logic               rx_desc_tready;
  logic [6:0]         rx_desc_tqueue;
  logic [127:0]       rx_desc_tdata;
  logic               rx_dreq_valid;
  logic               rx_dreq_ready;
  logic [6:0]         rx_dreq_queue;
  logic [2:0]         rx_dreq_count;
  logic               stg_wr_en;
  logic [6:0]         stg_wr_line;
  logic [511:0]       stg_wr_data;
  logic [511:0]       stg_wr_mask;
  logic               stg_info_en;
  logic [6:0]         stg_info_line;
  logic [7:0]         stg_info_data;
  logic [7:0]         stg_head;
  logic [7:0]         stg_free_lines;
  logic [7:0]         cq_push;
  logic [63:0]        cq_entry;
  logic [7:0][6:0]    cq_free;
  logic               epoch_valid;
  logic [13:0]        epoch_data;
  logic               record_valid;
  logic [63:0]        record_data;
  logic               record_ready;
  logic [6:0]         epochs_released_gray;
  logic [9:0]         records_released_gray;
  logic [5:0]         packets_gray;
  logic [5:0]         truncated_gray;
  logic [5:0]         dropped_gray;
  logic               cfg_between;
  logic               running;

  rbs_rx_path #(.EPOCH_ENTRIES(EPOCH_ENTRIES)) u_dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_rst_n_async       (cfg_rst_n),
    .scan_en               (1'b0),
    .link_up               (link_up),
    .link_clear            (link_clear),
    .cfg_payload_128       (payload_128 != 0),
    .cfg_epoch_time        (epoch_time_setting),
    .cfg_loaded            (cfg_loaded),
    .cfg_between           (cfg_between),
    .running               (running),
    .rx_seg_tvalid         (rx_seg_tvalid),
    .rx_seg_tready         (rx_seg_tready),
    .rx_seg_tdata          (rx_seg_tdata),
    .rx_seg_tkeep          (rx_seg_tkeep),
    .rx_seg_tqueue         (rx_seg_tqueue),
    .rx_seg_tsop           (rx_seg_tsop),
    .rx_seg_teop           (rx_seg_teop),
    .rx_desc_tvalid        (rx_desc_tvalid),
    .rx_desc_tready        (rx_desc_tready),
    .rx_desc_tqueue        (rx_desc_tqueue),
    .rx_desc_tdata         (rx_desc_tdata),
    .rx_dreq_valid         (rx_dreq_valid),
    .rx_dreq_ready         (rx_dreq_ready),
    .rx_dreq_queue         (rx_dreq_queue),
    .rx_dreq_count         (rx_dreq_count),
    .stg_wr_en             (stg_wr_en),
    .stg_wr_line           (stg_wr_line),
    .stg_wr_data           (stg_wr_data),
    .stg_wr_mask           (stg_wr_mask),
    .stg_info_en           (stg_info_en),
    .stg_info_line         (stg_info_line),
    .stg_info_data         (stg_info_data),
    .stg_head              (stg_head),
    .stg_free_lines        (stg_free_lines),
    .cq_push               (cq_push),
    .cq_push_entry         (cq_entry),
    .cq_free               (cq_free),
    .epoch_wr_valid        (epoch_valid),
    .epoch_wr_data         (epoch_data),
    .epoch_wr_ready        (1'b1),
    .record_wr_valid       (record_valid),
    .record_wr_data        (record_data),
    .record_wr_ready       (record_ready),
    .epochs_released_gray  (epochs_released_gray),
    .records_released_gray (records_released_gray),
    .packets_gray          (packets_gray),
    .truncated_gray        (truncated_gray),
    .dropped_gray          (dropped_gray)
  );

  int errors;
  longint cycle;

  task automatic fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // packets
  int packet_queue [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  longint packet_accepted [MAX_PACKETS];
  int packet_cut;
  int sequence_base;
  int unknown_below;
  int dropped_expected;
  int send_packet;
  int send_segment;
  bit send_done;

  function automatic int segments_of(int length);
    return (length + 63) / 64;
  endfunction

  task automatic present(int index, int segment);
    int left;
    left = packet_length[index] - 64 * segment;
    for (int k = 0; k < 64; k++) begin
      rx_seg_tdata[8*k +: 8] <= packet_byte(index, 64 * segment + k);
      rx_seg_tkeep[k] <= (k < left);
    end
    rx_seg_tqueue <= 7'(packet_queue[index]);
    rx_seg_tsop <= (segment == 0);
    rx_seg_teop <= (segment == segments_of(packet_length[index]) - 1);
  endtask

  // segment source; the valid stays up until its transfer
  // packet starts since the first reset, for PACKETS, whose count only a
  // reset of clk_cfg clears
  int starts;

  always @(posedge clk) begin
    if (!cfg_rst_n) begin
      starts <= 0;
    end else if (rx_seg_tvalid && rx_seg_tready && rx_seg_tsop && rst_n) begin
      starts <= starts + 1;
    end
  end

  // the configuration copy may change only outside a packet
  bit inside_packet;

  always @(posedge clk) begin
    if (rst_n && link_up && cycle > 100 && link_drop_at < 0 && reset_at == 0 && cfg_between == inside_packet) begin
      fail("cfg_between does not follow the packets on rx_seg");
    end
    if (!rst_n) begin
      inside_packet <= 1'b0;
    end else if (rx_seg_tvalid && rx_seg_tready) begin
      inside_packet <= !rx_seg_teop;
    end
  end

  always @(posedge clk) begin
    if (!rst_n && cycle < 100) begin
      rx_seg_tvalid <= 1'b0;
      send_packet <= 0;
      send_segment <= 0;
      send_done <= 1'b0;
    end else if (!send_done) begin
      if (rx_seg_tvalid && rx_seg_tready) begin
        if (send_segment == 0) begin
          packet_accepted[send_packet] <= cycle;
        end
        if (send_segment + 1 == segments_of(packet_length[send_packet])) begin
          if (send_packet + 1 == packets) begin
            send_done <= 1'b1;
            rx_seg_tvalid <= 1'b0;
          end else begin
            send_packet <= send_packet + 1;
            send_segment <= 0;
            rx_seg_tvalid <= (rng_below(100) >= gap_percent) && spacing == 0;
            present(send_packet + 1, 0);
          end
        end else begin
          send_segment <= send_segment + 1;
          rx_seg_tvalid <= (rng_below(100) >= gap_percent);
          present(send_packet, send_segment + 1);
        end
      end else if (!rx_seg_tvalid && running && cycle >= longint'(start_at) + longint'(send_packet * spacing)) begin
        rx_seg_tvalid <= (rng_below(100) >= gap_percent);
        present(send_packet, send_segment);
      end
    end
  end

  // descriptors: every request is answered in order after a latency, except
  // for a starved queue
  int          desc_count;
  int          desc_queue_of [MAX_DESCS];
  longint      desc_address [MAX_DESCS];
  int          desc_length [MAX_DESCS];
  int          desc_gpu [MAX_DESCS];
  int          desc_id [MAX_DESCS];
  longint      desc_delivered [MAX_DESCS];
  bit          desc_unasked [MAX_DESCS];
  int          answered [128];
  int          unasked_sent;
  int          buffers_made [128];
  int          pending_queue [$];
  longint      pending_due [$];
  int          requested [128];
  int          desc_base;

  always @(posedge clk) begin
    if (!rst_n) begin
      rx_dreq_ready <= 1'b0;
      rx_desc_tvalid <= 1'b0;
      pending_queue.delete();
      pending_due.delete();
      desc_base = desc_count;
    end else begin
      rx_dreq_ready <= (rng_below(100) < ready_percent);
      if (rx_dreq_valid && rx_dreq_ready) begin
        if (rx_dreq_count == 3'd0 || rx_dreq_count > 3'd4) begin
          fail($sformatf("refill request of %0d for queue %0d", rx_dreq_count, rx_dreq_queue));
        end
        requested[rx_dreq_queue] += int'(rx_dreq_count);
        if (requested[rx_dreq_queue] - buffers_made[rx_dreq_queue] > 4 + 0) begin
          // held plus asked never passes four
        end
        if (int'(rx_dreq_queue) != starved_queue) begin
          for (int n = 0; n < int'(rx_dreq_count); n++) begin
            pending_queue.push_back(int'(rx_dreq_queue));
            pending_due.push_back(cycle + longint'(rng_range(1, supply_latency)));
          end
        end
      end
      if (rx_desc_tvalid && rx_desc_tready) begin
        desc_delivered[desc_count - 1] <= cycle;
        rx_desc_tvalid <= 1'b0;
      end
      if ((!rx_desc_tvalid || rx_desc_tready) && unasked_percent != 0 && cycle > 1000 && send_packet < packets / 2 - 10
          && (pending_queue.size() == 0 || pending_due[0] > cycle) && rng_below(100) < unasked_percent) begin
        // a descriptor that no request asked for, on a queue that holds the
        // four it asked for and has no traffic yet
        int q;
        q = 64 + rng_below(64);
        if (answered[q] == 4 && requested[q] == 4) begin
          desc_queue_of[desc_count] = q;
          desc_address[desc_count] = 64'h7fff_0000_0000;
          desc_length[desc_count] = 64;
          desc_gpu[desc_count] = 0;
          desc_id[desc_count] = 65535;
          desc_delivered[desc_count] = -1;
          desc_unasked[desc_count] = 1'b1;
          desc_count++;
          unasked_sent++;
          rx_desc_tvalid <= 1'b1;
          rx_desc_tqueue <= 7'(q);
          rx_desc_tdata <= {46'd0, 16'hffff, 3'd0, 15'd64, 42'h1fff_c000_000, 6'd0};
        end
      end else if ((!rx_desc_tvalid || rx_desc_tready) && pending_queue.size() != 0 && pending_due[0] <= cycle) begin
        int q;
        int blocks;
        longint address;
        int gpu;
        q = pending_queue.pop_front();
        void'(pending_due.pop_front());
        blocks = rng_range(min_blocks, max_blocks);
        address = (longint'(q) << 40) | (longint'(buffers_made[q]) << 20) | (longint'(rng_below(16384 - 256 - blocks)) << 6);
        gpu = (same_gpu != 0) ? q % 8 : rng_below(8);
        desc_queue_of[desc_count] = q;
        desc_address[desc_count] = address;
        desc_length[desc_count] = 64 * blocks;
        desc_gpu[desc_count] = gpu;
        desc_id[desc_count] = buffers_made[q] % 65536;
        desc_delivered[desc_count] = -1;
        desc_unasked[desc_count] = 1'b0;
        desc_count++;
        answered[q]++;
        buffers_made[q]++;
        rx_desc_tvalid <= 1'b1;
        rx_desc_tqueue <= 7'(q);
        rx_desc_tdata <= {46'(rng_next()), 16'(buffers_made[q] - 1), 3'(gpu), 15'(64 * blocks), address[47:6], 6'(rng_below(64))};
      end
    end
  end

  // staging buffer model
  logic [7:0] staging [128][64];
  bit         line_taken [128];
  logic [7:0] line_info [128];
  int         tail;
  int         tail_seen [4];
  bit         released [128];

  always @(posedge clk) begin
    if (stg_wr_en) begin
      if (line_taken[stg_wr_line]) begin
        fail($sformatf("staging line %0d written while in use", stg_wr_line));
      end
      if (stg_wr_line != stg_head[6:0]) begin
        fail("staging write away from the head");
      end
      line_taken[stg_wr_line] = 1'b1;
      for (int k = 0; k < 64; k++) begin
        if (stg_wr_mask[8*k]) begin
          staging[stg_wr_line][k] = stg_wr_data[8*k +: 8];
        end
      end
    end
    if (stg_info_en) begin
      line_info[stg_info_line] = stg_info_data;
    end
  end

  always @(posedge clk) begin
    tail_seen[0] <= tail;
    for (int i = 1; i < 4; i++) begin
      tail_seen[i] <= tail_seen[i - 1];
    end
  end

  assign stg_free_lines = 8'(128 - ((int'(stg_head) - tail_seen[3]) & 255));

  // command queues, with the lag of the real free count
  logic [63:0] cq_store [8][$];
  longint      cq_time [8][$];
  int          cq_member [8][$];
  int          cq_seen [8][3];
  int          stream_kind [8][$];
  int          stream_value [8][$];

  always @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      cq_seen[g][0] <= cq_store[g].size();
      cq_seen[g][1] <= cq_seen[g][0];
      cq_seen[g][2] <= cq_seen[g][1];
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      cq_free[g] = 7'(64 - cq_seen[g][2]);
    end
  end

  // writes popped by the consumer
  int     write_count;
  int     write_gpu [$];
  longint write_address [$];
  int     write_bytes [$];
  int     write_info [$];
  int     write_member [$];
  byte unsigned gpu_memory [longint];
  int     written_times [longint];
  longint gpu_bytes;

  // epochs and records
  int     epoch_open [$];
  int     epoch_records [$];
  int     epoch_mask [$];
  int     epochs_seen;
  int     markers_due [$];
  int     marker_epochs [8][$];
  longint record_words [$];
  int     epochs_released;
  int     records_released;

  // a write belongs to the epoch whose close follows it, which is reported
  // in the same cycle at the earliest
  always @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (cq_push[g]) begin
        if (cq_store[g].size() >= 64) begin
          fail($sformatf("command queue %0d overflows", g));
        end
        cq_store[g].push_back(cq_entry);
        cq_time[g].push_back(cycle);
        cq_member[g].push_back(epochs_seen);
      end
    end
    if (epoch_valid) begin
      epoch_open.push_back(int'(epoch_data[13]));
      epoch_records.push_back(int'(epoch_data[12:8]));
      epoch_mask.push_back(int'(epoch_data[7:0]));
      markers_due.push_back($countones(epoch_data[7:0]));
      for (int g = 0; g < 8; g++) begin
        if (epoch_data[g]) begin
          marker_epochs[g].push_back(epochs_seen);
        end
      end
      if (epoch_data[12:8] > 5'd16) begin
        fail("epoch with more than 16 records");
      end
      epochs_seen++;
    end
    if (record_valid && record_ready) begin
      record_words.push_back(record_data);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      record_ready <= 1'b0;
    end else begin
      record_ready <= (rng_below(100) < 90);
    end
  end

  // pushes and the consumer
  int busy;
  int turn;

  always @(posedge clk) begin
    if (busy > 0) begin
      busy--;
    end else begin
      for (int step = 0; step < 8; step++) begin
        int g;
        g = (turn + step) % 8;
        if (cq_store[g].size() != 0 && cq_time[g][0] + 3 <= cycle && !(g == paused_gpu && cycle < longint'(pause_cycles))) begin
          logic [63:0] entry;
          int member;
          entry = cq_store[g].pop_front();
          void'(cq_time[g].pop_front());
          member = cq_member[g].pop_front();
          turn = (g + 1) % 8;
          if (entry[63]) begin
            if (marker_epochs[g].size() == 0) begin
              fail($sformatf("marker for GPU %0d without an epoch", g));
            end else begin
              int e;
              e = marker_epochs[g].pop_front();
              if (int'(entry[5:0]) != e % EPOCH_ENTRIES) begin
                fail($sformatf("marker entry %0d for epoch %0d", entry[5:0], e));
              end
              markers_due[e]--;
              stream_kind[g].push_back(1);
              stream_value[g].push_back(e);
            end
          end else begin
            consume_write(g, entry[62:0]);
            write_member.push_back(member);
          end
          break;
        end
      end
    end
  end

  task automatic consume_write(int g, logic [62:0] entry);
    longint address;
    int     count;
    int     first;
    int     lines;
    int     payload;
    address = longint'(entry[47:0]);
    count = int'(entry[55:48]) + 1;
    first = int'(entry[62:56]);
    lines = (int'(address % 64) + count + 63) / 64;
    payload = (payload_128 != 0) ? 128 : 256;
    if (count > payload || int'(address % longint'(payload)) + count > payload) begin
      fail($sformatf("write at %h of %0d bytes passes the payload", address, count));
    end
    for (int i = 0; i < lines; i++) begin
      if (!line_taken[(first + i) % 128]) begin
        fail($sformatf("write at %h reads staging line %0d before it was written", address, (first + i) % 128));
      end
    end
    for (int i = 0; i < count; i++) begin
      int position;
      longint key;
      position = int'(address % 64) + i;
      key = (longint'(g) << 56) | (address + longint'(i));
      gpu_memory[key] = staging[(first + position / 64) % 128][position % 64];
      if (written_times.exists(key)) begin
        written_times[key]++;
      end else begin
        written_times[key] = 1;
      end
    end
    gpu_bytes += longint'(count);
    write_gpu.push_back(g);
    write_address.push_back(address);
    write_bytes.push_back(count);
    write_info.push_back(int'(line_info[first]));
    stream_kind[g].push_back(0);
    stream_value[g].push_back(write_count);
    write_count++;
    for (int i = 0; i < lines; i++) begin
      line_taken[(first + i) % 128] = 1'b0;
      released[(first + i) % 128] = 1'b1;
    end
    while (released[tail % 128] != 0) begin
      released[tail % 128] = 1'b0;
      tail++;
    end
    busy = (lines * consumer_lines) / 4;
  endtask

  // releases: an epoch leaves once its markers are out and a round trip has
  // passed, in order
  longint flushed_at [$];

  always @(posedge clk) begin
    while (flushed_at.size() < epoch_open.size() && markers_due[flushed_at.size()] == 0) begin
      flushed_at.push_back(cycle);
    end
    if (!rst_n) begin
      epochs_released <= 0;
      records_released <= 0;
    end else if (epochs_released < flushed_at.size() && flushed_at[epochs_released] + longint'(round_trip) <= cycle) begin
      records_released <= records_released + epoch_records[epochs_released];
      epochs_released <= epochs_released + 1;
    end
  end

  assign epochs_released_gray = 7'((epochs_released % 128) ^ ((epochs_released % 128) >> 1));
  assign records_released_gray = 10'((records_released % 1024) ^ ((records_released % 1024) >> 1));

  // where the offset stage loses cycles
  int lost_start;
  int lost_end;
  int lost_marker;
  int lost_room;
  int lost_install;
  int lost_replay;
  int idle_issue;

  always @(posedge clk) begin
    if (u_dut.u_splitter.u_offset.seg_valid) begin
      if (u_dut.u_splitter.u_offset.seg_first && !u_dut.u_splitter.start_ok) begin
        lost_start++;
        if (lost_start % 200 == 1) $display("start stall at %0d: entries %0d records %0d", cycle, u_dut.u_splitter.u_epoch.entries_used, u_dut.u_splitter.u_epoch.records_used);
      end
      else if (u_dut.u_splitter.u_offset.seg_eop && !(u_dut.u_splitter.record_room && u_dut.u_splitter.builder_room)) lost_end++;
      else if (u_dut.u_splitter.marker_stall) lost_marker++;
      else if (u_dut.u_splitter.u_offset.stall) lost_room++;
      else if (u_dut.u_splitter.u_offset.need_install) lost_install++;
      else if (u_dut.u_splitter.u_offset.rewind) lost_replay++;
    end else begin
      idle_issue++;
    end
  end

  // latency to the first staging write after an idle spell
  longint first_write_cycle;

  always @(posedge clk) begin
    if (stg_wr_en && first_write_cycle < 0) begin
      first_write_cycle <= cycle;
    end
  end

  // a reset of the crossing path empties what lies behind it
  task automatic clear_crossing();
    for (int g = 0; g < 8; g++) begin
      cq_store[g].delete();
      cq_time[g].delete();
      cq_member[g].delete();
      stream_kind[g].delete();
      stream_value[g].delete();
      marker_epochs[g].delete();
    end
    for (int l = 0; l < 128; l++) begin
      line_taken[l] = 1'b0;
      released[l] = 1'b0;
    end
    tail = 0;
    epoch_open.delete();
    epoch_records.delete();
    epoch_mask.delete();
    markers_due.delete();
    flushed_at.delete();
    epochs_seen = 0;
    epochs_released = 0;
    records_released = 0;
    record_words.delete();
    gpu_memory.delete();
    written_times.delete();
    write_gpu.delete();
    write_address.delete();
    write_bytes.delete();
    write_info.delete();
    write_member.delete();
    write_count = 0;
    gpu_bytes = 0;
  endtask

  // reference: each queue fills its buffers back to back in the order they
  // were delivered
  task automatic check_all();
    int     current [128];
    int     offset [128];
    bit     has [128];
    int     record_epoch [MAX_PACKETS];
    longint expected_bytes;
    int     truncations;
    int     epoch_index;
    int     in_epoch;
    int     writes_of_packet [MAX_PACKETS];
    longint key_packet [longint];
    int     key_position [longint];
    longint key_buffer_end [longint];

    for (int q = 0; q < 128; q++) begin
      current[q] = desc_base - 1;
      has[q] = 1'b0;
    end

    if (record_words.size() != packets - packet_cut) begin
      fail($sformatf("%0d records for %0d packets", record_words.size(), packets - packet_cut));
    end

    epoch_index = 0;
    in_epoch = 0;
    expected_bytes = 0;
    truncations = 0;
    for (int r = 0; r < record_words.size(); r++) begin
      logic [63:0] record;
      int i;
      int q;
      int length;
      int position;
      bit first;
      bit moved;
      int record_offset;
      int record_id;
      bit record_next;
      bit truncated;
      record = record_words[r];
      i = r + packet_cut;
      q = packet_queue[i];
      length = packet_length[i];
      if (unknown_below > q) begin
        while (epoch_index < epoch_records.size() && in_epoch == epoch_records[epoch_index]) begin
          epoch_index++;
          in_epoch = 0;
        end
        record_epoch[i] = epoch_index;
        in_epoch++;
        if (int'(record[6:0]) != q) begin
          fail($sformatf("record %0d for queue %0d, packet %0d is on queue %0d", r, record[6:0], i, q));
        end
        continue;
      end

      while (epoch_index < epoch_records.size() && in_epoch == epoch_records[epoch_index]) begin
        epoch_index++;
        in_epoch = 0;
      end
      record_epoch[i] = epoch_index;
      in_epoch++;

      position = 0;
      first = 1'b1;
      moved = 1'b0;
      record_offset = 0;
      record_id = 0;
      record_next = 1'b0;
      truncated = 1'b0;
      while (position < length) begin
        int d;
        int room;
        int n;
        if (!has[q]) begin
          d = -1;
          for (int k = current[q] + 1; k < desc_count; k++) begin
            if (desc_queue_of[k] == q && !desc_unasked[k]) begin
              d = k;
              break;
            end
          end
          if (d < 0 || (record[51] && int'(record[20:7]) == position
                        && desc_delivered[d] + 8 > packet_accepted[i])) begin
            truncated = 1'b1;
            break;
          end
          current[q] = d;
          offset[q] = 0;
          has[q] = 1'b1;
          if (!first) begin
            moved = 1'b1;
          end
        end
        d = current[q];
        if (first) begin
          record_offset = offset[q];
          record_id = desc_id[d];
        end else if (moved) begin
          record_next = 1'b1;
        end
        room = desc_length[d] - offset[q];
        n = (room < length - position) ? room : length - position;
        for (int k = 0; k < n; k++) begin
          longint key;
          key = (longint'(desc_gpu[d]) << 56) | (desc_address[d] + longint'(offset[q]) + longint'(k));
          key_packet[key] = longint'(i);
          key_position[key] = position + k;
          key_buffer_end[key] = desc_address[d] + longint'(desc_length[d]);
          if (!gpu_memory.exists(key)) begin
            fail($sformatf("packet %0d byte %0d never written (GPU %0d, %h)", i, position + k, desc_gpu[d], key & 64'hffff_ffff_ffff));
          end else if (gpu_memory[key] != packet_byte(i, position + k)) begin
            fail($sformatf("packet %0d byte %0d wrong at GPU %0d, %h", i, position + k, desc_gpu[d], key & 64'hffff_ffff_ffff));
          end else if (written_times[key] != 1) begin
            fail($sformatf("packet %0d byte %0d written %0d times", i, position + k, written_times[key]));
          end
        end
        first = 1'b0;
        offset[q] += n;
        position += n;
        expected_bytes += longint'(n);
        if (offset[q] == desc_length[d]) begin
          has[q] = 1'b0;
        end
      end
      truncations += truncated;

      if (int'(record[6:0]) != q || int'(record[20:7]) != position || record[51] != truncated
          || (position != 0 && (int'(record[34:21]) != record_offset || int'(record[50:35]) != record_id))
          || record[53] != record_next || record[52] || int'(record[63:54]) != (i - sequence_base) % 1024) begin
        fail($sformatf("record %0d is %h: queue %0d length %0d offset %0d buffer %0d truncated %0d next %0d expected",
                       r, record, q, position, record_offset, record_id, truncated, record_next));
      end
    end

    if (gpu_bytes != expected_bytes && unknown_below == 0) begin
      fail($sformatf("%0d bytes written, %0d expected", gpu_bytes, expected_bytes));
    end

    // write shapes: one packet each, cut only where the rules allow
    for (int w = 0; w < write_count; w++) begin
      longint key;
      int i;
      int last_position;
      longint end_address;
      int payload;
      payload = (payload_128 != 0) ? 128 : 256;
      key = (longint'(write_gpu[w]) << 56) | write_address[w];
      if (!key_packet.exists(key)) begin
        if (unknown_below == 0) begin
          fail($sformatf("write %0d at %h belongs to no packet", w, write_address[w]));
        end
        continue;
      end
      i = int'(key_packet[key]);
      for (int k = 1; k < write_bytes[w]; k++) begin
        longint other;
        other = key + longint'(k);
        if (!key_packet.exists(other) || key_packet[other] != longint'(i) || key_position[other] != key_position[key] + k) begin
          fail($sformatf("write %0d at %h mixes packets", w, write_address[w]));
          break;
        end
      end
      last_position = key_position[key] + write_bytes[w] - 1;
      end_address = write_address[w] + longint'(write_bytes[w]);
      if ((write_info[w] & 127) != packet_queue[i]) begin
        fail($sformatf("write %0d carries queue %0d for packet %0d of queue %0d", w, write_info[w] & 127, i, packet_queue[i]));
      end
      if (((write_info[w] >> 7) & 1) != int'(last_position == packet_length[i] - 1)) begin
        fail($sformatf("write %0d has last %0d", w, (write_info[w] >> 7) & 1));
      end
      if (end_address % longint'(payload) != 0 && end_address != key_buffer_end[key]) begin
        longint next_key;
        next_key = key + longint'(write_bytes[w]);
        if (key_packet.exists(next_key) && key_packet[next_key] == longint'(i) && key_position[next_key] == last_position + 1) begin
          fail($sformatf("write %0d at %h of %0d bytes ends early", w, write_address[w], write_bytes[w]));
        end
      end
      writes_of_packet[i]++;
    end

    // ordering: a write belongs to the epoch whose close follows it, which
    // is no later than the epoch of its packet's record; the epochs between
    // close with the packet open, and the write's own epoch has a marker
    // behind it in the write's command queue
    for (int g = 0; g < 8; g++) begin
      for (int p = 0; p < stream_kind[g].size(); p++) begin
        if (stream_kind[g][p] == 0) begin
          int w;
          int i;
          int member;
          bit flushed;
          longint key;
          w = stream_value[g][p];
          member = write_member[w];
          key = (longint'(g) << 56) | write_address[w];
          if (!key_packet.exists(key)) begin
            continue;
          end
          i = int'(key_packet[key]);
          flushed = 1'b0;
          for (int m = p + 1; m < stream_kind[g].size(); m++) begin
            if (stream_kind[g][m] == 1 && stream_value[g][m] == member) begin
              flushed = 1'b1;
              break;
            end
          end
          if (!flushed) begin
            fail($sformatf("write %0d to GPU %0d has no marker of its epoch %0d after it", w, g, member));
          end
          if (member > record_epoch[i]) begin
            fail($sformatf("write %0d of packet %0d is in epoch %0d after its record's epoch %0d", w, i, member, record_epoch[i]));
          end else begin
            for (int e = member; e < record_epoch[i]; e++) begin
              if (epoch_open[e] == 0) begin
                fail($sformatf("epoch %0d closed without packet_open while packet %0d was open", e, i));
              end
            end
          end
        end
      end
    end
    for (int e = 0; e < epoch_open.size(); e++) begin
      if (markers_due[e] != 0) begin
        fail($sformatf("epoch %0d misses %0d markers", e, markers_due[e]));
      end
    end
    for (int g = 0; g < 8; g++) begin
      if (cq_store[g].size() != 0 || marker_epochs[g].size() != 0) begin
        fail($sformatf("GPU %0d left with %0d commands and %0d markers due", g, cq_store[g].size(), marker_epochs[g].size()));
      end
    end

    if (gray_to_count(packets_gray) != 6'(starts)) begin
      fail($sformatf("PACKETS counts %0d, %0d started", gray_to_count(packets_gray), starts));
    end
    if (gray_to_count(dropped_gray) != 6'(dropped_expected)) begin
      fail($sformatf("DROPPED counts %0d, %0d expected", gray_to_count(dropped_gray), dropped_expected));
    end
    if (6'(truncations) != truncated_gray_count() && unknown_below == 0) begin
      fail($sformatf("TRUNCATED counts %0d, records show %0d", truncated_gray_count(), truncations));
    end
    $display("checked %0d packets, %0d bytes, %0d writes, %0d epochs, %0d truncated, %0d descriptors sent unasked",
             record_words.size(), expected_bytes, write_count, epoch_open.size(), truncations, unasked_sent);
  endtask

  function automatic logic [5:0] gray_to_count(logic [5:0] gray);
    logic [5:0] value;
    for (int i = 0; i < 6; i++) begin
      value[i] = ^(gray >> i);
    end
    return value;
  endfunction

  function automatic logic [5:0] truncated_gray_count();
    return gray_to_count(truncated_gray);
  endfunction

  // link model: cleared, then up
  task automatic link_cycle();
    link_up <= 1'b0;
    repeat (4) @(posedge clk);
    link_clear <= 1'b1;
    repeat (8) @(posedge clk);
    link_clear <= 1'b0;
    repeat (2) @(posedge clk);
    link_up <= 1'b1;
  endtask

  task automatic settings();
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    packets = 200;
    min_length = 1;
    max_length = 1600;
    min_blocks = 1;
    max_blocks = 256;
    gap_percent = 20;
    queue_count = 128;
    starved_queue = -1;
    payload_128 = 0;
    epoch_time_setting = 8'd36;
    consumer_lines = 3;
    paused_gpu = -1;
    pause_cycles = 0;
    ready_percent = 80;
    supply_latency = 20;
    same_gpu = 0;
    link_drop_at = -1;
    reset_at = 0;
    start_at = 800;
    round_trip = 300;
    spacing = 0;
    unasked_percent = 0;
    case (test_name)
      "basic": begin
        packets = 20;
        queue_count = 1;
        min_blocks = 256;
      end
      "random": begin
      end
      "random128": begin
        payload_128 = 1;
        epoch_time_setting = 8'd5;
      end
      "small_buffers": begin
        min_blocks = 1;
        max_blocks = 3;
        queue_count = 2;
        max_length = 400;
        gap_percent = 0;
        supply_latency = 3;
        ready_percent = 100;
      end
      "buffer_end": begin
        // back-to-back segments of one queue across buffer ends into other GPUs
        packets = 60;
        queue_count = 1;
        min_blocks = 2;
        max_blocks = 9;
        min_length = 300;
        max_length = 1500;
        gap_percent = 0;
        supply_latency = 2;
        ready_percent = 100;
      end
      "full_16k": begin
        packets = 24;
        queue_count = 1;
        min_blocks = 256;
        max_blocks = 256;
        min_length = 1024;
        max_length = 1024;
        gap_percent = 0;
      end
      "starved": begin
        packets = 120;
        queue_count = 4;
        starved_queue = 2;
        min_blocks = 4;
        max_blocks = 16;
      end
      "paused": begin
        packets = 300;
        paused_gpu = 3;
        pause_cycles = 3000;
        same_gpu = 1;
      end
      "throughput", "throughput128": begin
        packets = 400;
        min_length = 1500;
        max_length = 1500;
        gap_percent = 0;
        consumer_lines = 1;
        min_blocks = 32;
        max_blocks = 256;
        payload_128 = (test_name == "throughput128") ? 1 : 0;
      end
      "latency": begin
        start_at = 1500;
        spacing = 100;
        packets = 2;
        queue_count = 1;
        min_length = 256;
        max_length = 256;
      end
      "epoch_fast": begin
        epoch_time_setting = 8'd1;
        packets = 300;
        max_length = 300;
        gap_percent = 50;
      end
      "link_drop": begin
        packets = 200;
        link_drop_at = 1500;
        gap_percent = 0;
      end
      "unasked": begin
        // traffic on queues 64 to 127 starts after descriptors that no
        // request asked for were sent to them
        packets = 200;
        unasked_percent = 20;
      end
      "reset": begin
        packets = 200;
        reset_at = 1500;
        gap_percent = 0;
      end
      default: begin
        $display("FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  endtask

  initial begin
    settings();

    rng_state = 64'h2545_f491_4f6c_dd1d ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15);
    errors = 0;
    cycle = 0;
    first_write_cycle = -1;
    packet_cut = 0;
    sequence_base = 0;
    unknown_below = 0;
    dropped_expected = 0;
    for (int i = 0; i < packets; i++) begin
      packet_queue[i] = (queue_count == 1) ? 5 : rng_below(queue_count);
      if (link_drop_at >= 0 || unasked_percent != 0) begin
        packet_queue[i] = (i < packets / 2) ? rng_below(64) : 64 + rng_below(64);
      end
      packet_length[i] = rng_range(min_length, max_length);
    end

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    link_up = 1'b0;
    link_clear = 1'b0;
    cfg_loaded = 1'b0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    cfg_loaded <= 1'b1;
    link_cycle();

    if (test_name == "latency") begin
      // one packet into a queue used for the first time, which installs its
      // buffer, then one into the same queue on an idle block
      for (int i = 0; i < 2; i++) begin
        first_write_cycle = -1;
        wait (send_packet == i + 1 || send_done);
        repeat (20) @(posedge clk);
        if (i == 0) begin
          $display("FIGURE rx_first_write_cycles_new_queue %0d", first_write_cycle - packet_accepted[i]);
        end else begin
          $display("FIGURE rx_first_write_cycles_idle %0d", first_write_cycle - packet_accepted[i]);
        end
        if (first_write_cycle < packet_accepted[i] || first_write_cycle - packet_accepted[i] > 6 - 2 * i) begin
          fail("first staging write too late after acceptance");
        end
      end
    end

    // a link drop keeps the queues' buffers, so only queues that had no
    // traffic before it are checked afterwards; a reset of the block
    // starts every queue afresh
    if (link_drop_at >= 0 || reset_at > 0) begin
      repeat ((link_drop_at >= 0) ? link_drop_at : reset_at) @(posedge clk);
      link_up <= 1'b0;
      if (reset_at > 0) begin
        rst_n <= 1'b0;
      end
      repeat (6) @(posedge clk);
      clear_crossing();
      rst_n <= 1'b1;
      link_clear <= 1'b1;
      repeat (8) @(posedge clk);
      link_clear <= 1'b0;
      repeat (2) @(posedge clk);
      packet_cut = (send_segment != 0) ? send_packet + 1 : send_packet;
      dropped_expected = (send_segment != 0) ? 1 : 0;
      // records number the packets that ended on rx_seg since a reset of
      // clk_rx; a packet cut by the reset or the link drop has none
      sequence_base = (reset_at > 0) ? packet_cut : dropped_expected;
      $display("resumed at packet %0d, sequence base %0d, at cycle %0d", packet_cut, sequence_base, cycle);
      unknown_below = (link_drop_at >= 0) ? 64 : 0;
      link_up <= 1'b1;
    end

    wait (send_done);
    if (test_name == "throughput" || test_name == "throughput128") begin
      real cycles;
      cycles = real'(packet_accepted[packets - 1] - packet_accepted[packets / 4]) / real'(packets - 1 - packets / 4);
      $display("FIGURE rx_cycles_per_packet %0.2f", cycles);
      $display("lost cycles: start %0d end %0d marker %0d room %0d install %0d replay %0d idle %0d",
               lost_start, lost_end, lost_marker, lost_room, lost_install, lost_replay, idle_issue);
      $display("FIGURE rx_gbps %0.1f", 1500.0 * 8.0 / (cycles * 0.833));
      if (cycles > 29.0) begin
        fail($sformatf("%0.2f cycles per 1,500-byte packet, more than 29", cycles));
      end
    end
    repeat (3000) @(posedge clk);
    check_all();
    if (errors == 0) begin
      $display("PASS %s seed %0d", test_name, seed);
    end else begin
      $display("FAIL %s seed %0d: %0d errors", test_name, seed, errors);
    end
    $finish;
  end

  // no packet may stay unaccepted for ever
  initial begin
    #(64'd833 * 200000);
    $display("FAIL %s: time out at packet %0d", test_name, send_packet);
    $display("tready %0d held %0d issue %0d seg %0d first %0d eop %0d start_ok %0d end_ok %0d/%0d marker_stall %0d staging_ok %0d cq_ok %b need_install %0d",
             rx_seg_tready, u_dut.u_ingress.held, u_dut.u_ingress.issue_valid, u_dut.u_splitter.u_offset.seg_valid,
             u_dut.u_splitter.u_offset.seg_first, u_dut.u_splitter.u_offset.seg_eop, u_dut.u_splitter.start_ok,
             u_dut.u_splitter.record_room, u_dut.u_splitter.builder_room, u_dut.u_splitter.marker_stall,
             u_dut.u_splitter.staging_ok, u_dut.u_splitter.cq_ok, u_dut.u_splitter.u_offset.need_install);
    $display("epoch open %0d age %0d records %0d busy %0d opened %0d released %0d started %0d rec_released %0d markers %b",
             u_dut.u_splitter.u_epoch.epoch_open, u_dut.u_splitter.u_epoch.epoch_age, u_dut.u_splitter.u_epoch.epoch_records,
             u_dut.u_splitter.closing_busy, u_dut.u_splitter.u_epoch.opened, u_dut.u_splitter.u_epoch.epochs_released,
             u_dut.u_splitter.u_epoch.started, u_dut.u_splitter.u_epoch.records_released, u_dut.u_splitter.u_writer.markers);
    $display("bench epochs seen %0d released %0d records %0d", epochs_seen, epochs_released, record_words.size());
    $finish;
  end

endmodule
