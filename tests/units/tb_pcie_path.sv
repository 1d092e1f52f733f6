`timescale 1ns / 1ps

module tb_pcie_path;

  parameter int N = 32;
  localparam int LIMIT = 400;

  logic clk_rx = 1'b0;
  logic clk_pcie = 1'b0;
  logic rx_rst_n = 1'b0;
  logic pcie_rst_n = 1'b0;
  logic rx_link_clear = 1'b1;
  logic link_stop = 1'b1;
  logic link_clear = 1'b1;
  logic scan_en = 1'b0;

  always #0.4165 clk_rx = !clk_rx;

  initial begin
    #0.13;
    forever #0.5 clk_pcie = !clk_pcie;
  end

  // clk_rx side
  logic            stg_wr_en = 1'b0;
  logic [6:0]      stg_wr_line = '0;
  logic [511:0]    stg_wr_data = '0;
  logic [511:0]    stg_wr_mask = '0;
  logic            stg_info_en = 1'b0;
  logic [6:0]      stg_info_line = '0;
  logic [7:0]      stg_info_data = '0;
  logic [7:0]      stg_head = '0;
  logic [7:0]      stg_free_lines;
  logic [7:0]      cq_push = '0;
  logic [63:0]     cq_push_entry = '0;
  logic [7:0][6:0] cq_free;
  logic            epoch_wr_valid = 1'b0;
  logic            epoch_wr_ready;
  logic [13:0]     epoch_wr_data = '0;
  logic            record_wr_valid = 1'b0;
  logic            record_wr_ready;
  logic [63:0]     record_wr_data = '0;

  // clk_pcie side
  logic         idle;
  logic         between;
  logic [15:0]  flush_timeout = 16'(LIMIT);
  logic         pw_valid;
  logic         pw_ready = 1'b0;
  logic         pw_sop;
  logic         pw_eop;
  logic [127:0] pw_hdr;
  logic [511:0] pw_data;
  logic [63:0]  pw_be;
  logic [7:0]   pw_gpu_ready = '0;
  logic         fl_req_valid;
  logic         fl_req_ready = 1'b0;
  logic [2:0]   fl_req_gpu;
  logic [9:0]   fl_req_tag;
  logic         fl_cpl_valid = 1'b0;
  logic [9:0]   fl_cpl_tag = '0;
  logic         fl_cpl_err = 1'b0;
  logic         cr_valid;
  logic         cr_ready = 1'b0;
  logic [63:0]  cr_data;
  logic [9:0]   records_released_gray;
  logic [6:0]   epochs_released_gray;
  logic [5:0]   flush_errors_gray;
  logic [5:0]   flush_timeouts_gray;
  logic [5:0]   unexpected_gray;
  logic [5:0]   records_gray;

  rbs_pcie_path #(.EPOCH_ENTRIES(N)) dut (
    .scan_en               (scan_en),
    .clk_rx                (clk_rx),
    .rx_rst_n              (rx_rst_n),
    .rx_link_clear         (rx_link_clear),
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
    .cq_push_entry         (cq_push_entry),
    .cq_free               (cq_free),
    .epoch_wr_valid        (epoch_wr_valid),
    .epoch_wr_ready        (epoch_wr_ready),
    .epoch_wr_data         (epoch_wr_data),
    .record_wr_valid       (record_wr_valid),
    .record_wr_ready       (record_wr_ready),
    .record_wr_data        (record_wr_data),
    .clk_pcie              (clk_pcie),
    .pcie_rst_n            (pcie_rst_n),
    .cfg_rst_n_async       (pcie_rst_n),
    .link_stop             (link_stop),
    .link_clear            (link_clear),
    .idle                  (idle),
    .between               (between),
    .flush_timeout         (flush_timeout),
    .pw_valid              (pw_valid),
    .pw_ready              (pw_ready),
    .pw_sop                (pw_sop),
    .pw_eop                (pw_eop),
    .pw_hdr                (pw_hdr),
    .pw_data               (pw_data),
    .pw_be                 (pw_be),
    .pw_gpu_ready          (pw_gpu_ready),
    .fl_req_valid          (fl_req_valid),
    .fl_req_ready          (fl_req_ready),
    .fl_req_gpu            (fl_req_gpu),
    .fl_req_tag            (fl_req_tag),
    .fl_cpl_valid          (fl_cpl_valid),
    .fl_cpl_tag            (fl_cpl_tag),
    .fl_cpl_err            (fl_cpl_err),
    .cr_valid              (cr_valid),
    .cr_ready              (cr_ready),
    .cr_data               (cr_data),
    .records_released_gray (records_released_gray),
    .epochs_released_gray  (epochs_released_gray),
    .flush_errors_gray     (flush_errors_gray),
    .flush_timeouts_gray   (flush_timeouts_gray),
    .unexpected_gray       (unexpected_gray),
    .records_gray          (records_gray)
  );

  int errors = 0;
  int pcie_cycle = 0;
  int rx_cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR at pcie cycle %0d: %s", pcie_cycle, what);
    end
  endtask

  function automatic int gray_to_int(input logic [9:0] gray);
    logic [9:0] bin;
    for (int i = 0; i < 10; i++) begin
      bin[i] = ^(gray >> i);
    end
    return int'(bin);
  endfunction

  // expected writes per GPU, in push order, by write number
  int           pending [8][$];
  int           write_count = 0;
  logic [47:0]  write_address [int];
  int           write_length [int];
  logic [6:0]   write_queue [int];
  logic         write_last [int];
  logic [511:0] write_data [int];
  int writes_pushed [8];
  int writes_done [8];
  int beats_done = 0;

  // epochs
  int epoch_count = 0;
  int epochs_released = 0;
  int records_sent = 0;
  int records_released = 0;
  int epoch_needed [int];
  int epoch_answered [int];
  logic epoch_failed [int];
  int marker_writes [int];
  int tag_epoch [int];
  logic carry_model = 1'b0;
  logic [63:0] expect_record [$];
  logic [7:0]  epoch_mask;
  int          epoch_writes = 0;
  int          epoch_of_entry [64];
  int          fate_error_pct = 2;
  int          fate_late_pct = 1;
  int          want_errors = 0;
  int          want_timeouts = 0;
  logic        rx_run = 1'b0;
  logic        rx_quiet = 1'b1;
  logic        rx_waiting = 1'b0;
  logic        whole_writes = 1'b0;
  logic        single_writes = 1'b0;
  int          epoch_most = 6;
  int          gpu_pick_mask = 8'hff;
  logic        random_pauses = 1'b1;

  // pcie side settings
  int pw_ready_pct = 100;
  int fl_ready_pct = 100;
  int cr_ready_pct = 100;
  logic [7:0] pause = '0;

  // ---------------------------------------------------------------- rx driver

  task automatic rx_step();
    @(negedge clk_rx);
    stg_wr_en = 1'b0;
    stg_info_en = 1'b0;
    cq_push = '0;
    epoch_wr_valid = 1'b0;
    record_wr_valid = 1'b0;
  endtask

  function automatic int released_epochs_at_rx();
    return epochs_released;
  endfunction

  task automatic close_epoch();
    int epoch;
    int count;
    logic open;
    logic failing;
    epoch = epoch_count;
    count = $urandom_range(records_most);
    open = 1'($urandom_range(1));
    failing = 1'b0;
    for (int g = 0; g < 8; g++) begin
      marker_writes[8 * epoch + g] = writes_pushed[g];
    end
    epoch_needed[epoch] = $countones(epoch_mask);
    epoch_answered[epoch] = 0;
    epoch_failed[epoch] = 1'b0;
    epoch_of_entry[epoch % N] = epoch;

    // records, each one a cycle
    for (int i = 0; i < count; i++) begin
      while (!record_wr_ready || (records_sent - records_released >= 500)) begin
        rx_step();
      end
      record_wr_valid = 1'b1;
      record_wr_data = {32'(epoch), 32'(i)} & ~(64'd1 << 52);
      expect_record.push_back(record_wr_data);
      records_sent++;
      rx_step();
    end

    // markers to every GPU written, and the epoch, in one cycle
    while (!epoch_wr_ready) begin
      rx_step();
    end
    for (int g = 0; g < 8; g++) begin
      if (epoch_mask[g]) begin
        cq_push[g] = 1'b1;
        cq_push_entry = {1'b1, 57'd0, 6'(epoch % N)};
      end
    end
    epoch_wr_valid = 1'b1;
    epoch_wr_data = {open, 5'(count), epoch_mask};
    epoch_record_counts.push_back(count);
    epoch_opens.push_back(open);
    epoch_count++;
    epoch_mask = '0;
    epoch_writes = 0;
    rx_step();
  endtask

  int epoch_record_counts [$];
  logic epoch_opens [$];
  int records_most = 4;

  task automatic push_write(input int gpu, input logic whole, input logic single);
    int id;
    int offset;
    int length;
    int lines;
    logic [7:0] base;
    logic [47:0] address;

    // a write stays in one 256-byte block
    offset = whole ? 0 : $urandom_range(255);
    length = whole ? 256 : $urandom_range(256 - offset, 1);
    if (single) begin
      length = $urandom_range(64 - (offset % 64), 1);
    end
    address = {$urandom(), $urandom()} & 48'hffff_ffff_ff00;
    address = address | 48'(offset);
    lines = ((offset % 64) + length + 63) / 64;

    // room in the ring, room for the write and a marker, and an epoch entry
    while (stg_free_lines < 8'(lines) || cq_free[gpu] < 7'd2
           || (epoch_writes == 0 && epoch_count - epochs_released >= N)) begin
      rx_waiting = 1'b1;
      rx_step();
    end
    rx_waiting = 1'b0;

    id = write_count;
    write_count++;
    write_address[id] = address;
    write_length[id] = length;
    write_queue[id] = 7'($urandom_range(127));
    write_last[id] = 1'($urandom_range(1));
    for (int i = 0; i < lines; i++) begin
      write_data[5 * id + i] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                                $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end

    // lines, some in two masked halves; the command and the new head go
    // with the last line
    base = stg_head;
    for (int i = 0; i < lines; i++) begin
      logic [6:0] line;
      line = 7'(base + 8'(i));
      if (!whole && $urandom_range(3) == 0) begin
        stg_wr_en = 1'b1;
        stg_wr_line = line;
        stg_wr_data = write_data[5 * id + i];
        stg_wr_mask = {{256{1'b0}}, {256{1'b1}}};
        rx_step();
        stg_wr_en = 1'b1;
        stg_wr_line = line;
        stg_wr_data = ~write_data[5 * id + i];
        stg_wr_mask = '0;
        rx_step();
        stg_wr_en = 1'b1;
        stg_wr_line = line;
        stg_wr_data = write_data[5 * id + i];
        stg_wr_mask = {{256{1'b1}}, {256{1'b0}}};
      end else begin
        stg_wr_en = 1'b1;
        stg_wr_line = line;
        stg_wr_data = write_data[5 * id + i];
        stg_wr_mask = '1;
      end
      if (i == 0) begin
        stg_info_en = 1'b1;
        stg_info_line = line;
        stg_info_data = {write_last[id], write_queue[id]};
      end
      if (i == lines - 1) begin
        cq_push[gpu] = 1'b1;
        cq_push_entry = {1'b0, 7'(base), 8'(length - 1), address};
        stg_head = base + 8'(lines);
      end
      rx_step();
    end

    pending[gpu].push_back(id);
    writes_pushed[gpu]++;
    epoch_mask[gpu] = 1'b1;
    epoch_writes++;
  endtask

  initial begin
    epoch_mask = '0;
    forever begin
      if (rx_run) begin
        int gpu;
        rx_quiet = 1'b0;
        do begin
          gpu = $urandom_range(7);
        end while (!gpu_pick_mask[gpu]);
        push_write(gpu, whole_writes, single_writes);
        if (epoch_writes >= $urandom_range(epoch_most, 1)) begin
          close_epoch();
        end
      end else begin
        if (epoch_writes != 0) begin
          close_epoch();
        end
        rx_quiet = 1'b1;
        rx_step();
      end
    end
  end

  always @(negedge clk_rx) begin
    rx_cycle <= rx_cycle + 1;
  end

  // ---------------------------------------------------------------- pcie side

  always @(negedge clk_pcie) begin
    pcie_cycle <= pcie_cycle + 1;
    pw_ready <= ($urandom_range(99) < pw_ready_pct);
    fl_req_ready <= ($urandom_range(99) < fl_ready_pct);
    cr_ready <= ($urandom_range(99) < cr_ready_pct);
  end

  // GPUs pause now and then; a paused bit stays low for a while
  int pause_left [8];
  always @(negedge clk_pcie) begin
    for (int g = 0; g < 8; g++) begin
      if (pause[g]) begin
        pw_gpu_ready[g] <= 1'b0;
      end else if (pause_left[g] > 0) begin
        pause_left[g] <= pause_left[g] - 1;
        pw_gpu_ready[g] <= 1'b0;
      end else if (random_pauses && $urandom_range(999) < 3) begin
        pause_left[g] <= $urandom_range(200, 20);
        pw_gpu_ready[g] <= 1'b0;
      end else begin
        pw_gpu_ready[g] <= 1'b1;
      end
    end
  end

  // no control output is unknown once the resets have acted
  always @(posedge clk_pcie) begin
    if (pcie_rst_n && pcie_cycle > 8) begin
      if ($isunknown({pw_valid, pw_sop, pw_eop, fl_req_valid, cr_valid, idle, between,
                      records_released_gray, epochs_released_gray, flush_errors_gray,
                      flush_timeouts_gray, unexpected_gray, records_gray})) begin
        fail("a clk_pcie control output is unknown");
      end
    end
  end

  always @(posedge clk_rx) begin
    if (rx_rst_n && rx_cycle > 8 && !rx_link_clear) begin
      if ($isunknown({stg_free_lines, cq_free, epoch_wr_ready, record_wr_ready})) begin
        fail("a clk_rx control output is unknown");
      end
    end
  end

  // without back-pressure in the last eight cycles, a write's first beat
  // shows at most four cycles after its GPU's bit was last seen high
  int   ready_run = 0;
  int   low_run [8];
  logic shown_before = 1'b0;

  always @(posedge clk_pcie) begin
    if (pcie_rst_n) begin
      for (int g = 0; g < 8; g++) begin
        low_run[g] = pw_gpu_ready[g] ? 0 : low_run[g] + 1;
      end
      if (pw_valid && pw_sop && !shown_before && ready_run >= 8 && low_run[int'(pw_hdr[59:57])] >= 5) begin
        fail($sformatf("write to gpu %0d shown after its bit was low for %0d cycles", pw_hdr[59:57],
                       low_run[int'(pw_hdr[59:57])]));
      end
      shown_before = pw_valid && !pw_ready;
      ready_run = pw_ready ? ready_run + 1 : 0;
    end
  end

  // posted write checker
  logic   in_write = 1'b0;
  int     write_gpu;
  int     write_beat;
  int     write_lines;
  int     write_now;
  int     low_since [8];
  int     starts_while_low [8];
  logic   pw_held = 1'b0;
  logic [703:0] pw_last;

  always @(posedge clk_pcie) begin
    if (pcie_rst_n) begin
      // a shown beat stays until taken
      if (pw_held && (!pw_valid || {pw_sop, pw_eop, pw_hdr[67:0], pw_data, pw_be} !== pw_last[645:0])) begin
        fail("pw_* changed before its transfer");
      end
      pw_held <= pw_valid && !pw_ready;
      pw_last <= 704'({pw_sop, pw_eop, pw_hdr[67:0], pw_data, pw_be});

      for (int g = 0; g < 8; g++) begin
        if (pw_gpu_ready[g]) begin
          low_since[g] <= -1;
          starts_while_low[g] <= 0;
        end else if (low_since[g] < 0) begin
          low_since[g] <= pcie_cycle;
        end
      end

      if (pw_valid && pw_ready) begin
        if (pw_sop) begin
          int gpu;
          int offset;
          if (in_write) begin
            fail("pw_sop inside a write");
          end
          gpu = int'(pw_hdr[59:57]);
          if (pending[gpu].size() == 0) begin
            fail($sformatf("write to gpu %0d with none pending", gpu));
          end else begin
            write_now = pending[gpu].pop_front();
            if (pw_hdr[47:0] !== write_address[write_now] || int'(pw_hdr[56:48]) != write_length[write_now]
                || pw_hdr[66:60] !== write_queue[write_now] || pw_hdr[67] !== write_last[write_now]
                || pw_hdr[127:68] !== '0) begin
              fail($sformatf("gpu %0d header %h, expected address %h length %0d", gpu, pw_hdr,
                             write_address[write_now], write_length[write_now]));
            end
          end
          if (!pw_gpu_ready[gpu] && low_since[gpu] >= 0 && pcie_cycle - low_since[gpu] > 4) begin
            starts_while_low[gpu] <= starts_while_low[gpu] + 1;
            if (starts_while_low[gpu] >= 5) begin
              fail($sformatf("gpu %0d: a sixth write started while paused", gpu));
            end
          end
          in_write = 1'b1;
          write_gpu = gpu;
          write_beat = 0;
          offset = int'(write_address[write_now][5:0]);
          write_lines = (offset + write_length[write_now] + 63) / 64;
        end else if (!in_write) begin
          fail("beat outside a write");
        end
        if (in_write) begin
          logic [63:0] be_want;
          int first;
          int last;
          first = (write_beat == 0) ? int'(write_address[write_now][5:0]) : 0;
          last = 63;
          if (write_beat == write_lines - 1) begin
            last = (int'(write_address[write_now][5:0]) + write_length[write_now] - 1) % 64;
          end
          be_want = '0;
          for (int b = first; b <= last; b++) begin
            be_want[b] = 1'b1;
          end
          if (pw_be !== be_want) begin
            fail($sformatf("gpu %0d beat %0d be %h, expected %h", write_gpu, write_beat, pw_be, be_want));
          end
          for (int b = 0; b < 64; b++) begin
            if (be_want[b] && pw_data[8*b +: 8] !== write_data[5 * write_now + write_beat][8*b +: 8]) begin
              fail($sformatf("gpu %0d beat %0d byte %0d wrong", write_gpu, write_beat, b));
              break;
            end
          end
          if (pw_eop != (write_beat == write_lines - 1)) begin
            fail($sformatf("gpu %0d beat %0d of %0d: eop %b", write_gpu, write_beat, write_lines, pw_eop));
          end
          beats_done++;
          write_beat++;
          if (pw_eop) begin
            in_write = 1'b0;
            writes_done[write_gpu]++;
          end
        end
      end
    end
  end

  // flush requests only after every earlier write to their GPU has ended
  int         due_at [$];
  logic [9:0] due_tag [$];
  logic       due_err [$];
  logic       fl_held = 1'b0;
  logic [12:0] fl_last;

  always @(posedge clk_pcie) begin
    if (pcie_rst_n) begin
      if (fl_held && (!fl_req_valid || {fl_req_gpu, fl_req_tag} !== fl_last)) begin
        fail("fl_req_* changed before its transfer");
      end
      fl_held <= fl_req_valid && !fl_req_ready;
      fl_last <= {fl_req_gpu, fl_req_tag};
      if (fl_req_valid && fl_req_ready) begin
        int epoch;
        int gpu;
        int roll;
        gpu = int'(fl_req_gpu);
        epoch = epoch_of_entry[fl_req_tag[8:3]];
        if (fl_req_tag[2:0] != fl_req_gpu) begin
          fail("flush tag and gpu disagree");
        end
        if (writes_done[gpu] < marker_writes[8 * epoch + gpu]) begin
          fail($sformatf("flush to gpu %0d for epoch %0d after %0d of %0d writes", gpu, epoch,
                         writes_done[gpu], marker_writes[8 * epoch + gpu]));
        end
        tag_epoch[int'(fl_req_tag)] = epoch;
        epoch_sent[epoch] = epoch_sent.exists(epoch) ? epoch_sent[epoch] + 1 : 1;
        epoch_last_sent[epoch] = pcie_cycle;

        // the reads of an epoch time out together, LIMIT cycles after its
        // last request; a late answer comes soon after that, so its tag is
        // free again long before the entry's same generation comes round
        roll = $urandom_range(99);
        if (roll < fate_late_pct) begin
          epoch_failed[epoch] = 1'b1;
          want_timeouts++;
          late_tag.push_back(fl_req_tag);
          late_epoch.push_back(epoch);
          tag_epoch.delete(int'(fl_req_tag));
        end else begin
          due_at.push_back(pcie_cycle + $urandom_range(300, 1));
          due_tag.push_back(fl_req_tag);
          due_err.push_back(roll < fate_late_pct + fate_error_pct);
          if (roll < fate_late_pct + fate_error_pct) begin
            epoch_failed[epoch] = 1'b1;
          end
        end
      end
    end
  end

  int         epoch_sent [int];
  int         epoch_last_sent [int];
  logic [9:0] late_tag [$];
  int         late_epoch [$];

  always @(negedge clk_pcie) begin
    for (int i = 0; i < late_tag.size(); i++) begin
      int epoch;
      epoch = late_epoch[i];
      if (epoch_sent[epoch] == epoch_needed[epoch] && pcie_cycle > epoch_last_sent[epoch] + LIMIT + 1) begin
        due_at.push_back(pcie_cycle + $urandom_range(10));
        due_tag.push_back(late_tag[i]);
        due_err.push_back(1'b0);
        late_tag.delete(i);
        late_epoch.delete(i);
        break;
      end
    end
  end

  logic hold_answers = 1'b0;

  always @(negedge clk_pcie) begin
    int pick;
    pick = -1;
    for (int i = 0; i < due_at.size(); i++) begin
      if (!hold_answers && pick < 0 && due_at[i] <= pcie_cycle) begin
        pick = i;
      end
    end
    if (pick >= 0) begin
      fl_cpl_valid <= 1'b1;
      fl_cpl_tag <= due_tag[pick];
      fl_cpl_err <= due_err[pick];
      if (tag_epoch.exists(int'(due_tag[pick]))) begin
        epoch_answered[tag_epoch[int'(due_tag[pick])]]++;
        tag_epoch.delete(int'(due_tag[pick]));
        if (due_err[pick]) begin
          want_errors++;
        end
      end
      due_at.delete(pick);
      due_tag.delete(pick);
      due_err.delete(pick);
    end else begin
      fl_cpl_valid <= 1'b0;
    end
  end

  // records in order, flagged when their epoch failed
  int   released_epoch = 0;
  int   released_left = -1;
  logic cr_held = 1'b0;
  logic [63:0] cr_last;

  always @(posedge clk_pcie) begin
    if (pcie_rst_n) begin
      if (cr_held && (!cr_valid || cr_data !== cr_last)) begin
        fail("cr_* changed before its transfer");
      end
      cr_held <= cr_valid && !cr_ready;
      cr_last <= cr_data;
      if (cr_valid && cr_ready) begin
        int epoch;
        logic flag;
        if (expect_record.size() == 0) begin
          fail("record with none expected");
        end else begin
          epoch = int'({cr_data[63:53], 1'b0, cr_data[51:32]});
          if (!epoch_failed[epoch] && epoch_answered[epoch] < epoch_needed[epoch]) begin
            fail($sformatf("epoch %0d released after %0d of %0d answers", epoch,
                           epoch_answered[epoch], epoch_needed[epoch]));
          end
          if ({cr_data[63:53], 1'b0, cr_data[51:0]} !== expect_record[0]) begin
            fail($sformatf("record %h, expected %h", cr_data, expect_record[0]));
          end
          void'(expect_record.pop_front());
          flag_epoch.push_back(epoch);
          flag_value.push_back(cr_data[52]);
        end
      end
    end
  end

  int   flag_epoch [$];
  logic flag_value [$];

  // credits as clk_rx sees them
  always @(negedge clk_rx) begin
    epochs_released <= epochs_released + int'(7'(gray_to_int(10'(epochs_released_gray)) - (epochs_released % 128)));
    records_released <= records_released + int'(10'(gray_to_int(records_released_gray) - (records_released % 1024)));
  end

  // first beat within three cycles of the command showing at its queue
  int cq_shown_at = -1;
  int latency_worst = 0;
  logic latency_watch = 1'b0;

  always @(posedge clk_pcie) begin
    if (latency_watch) begin
      if (dut.cq_valid != '0 && cq_shown_at < 0) begin
        cq_shown_at = pcie_cycle;
      end
      if (pw_valid && pw_sop && cq_shown_at >= 0) begin
        if (pcie_cycle - cq_shown_at > latency_worst) begin
          latency_worst = pcie_cycle - cq_shown_at;
        end
        cq_shown_at = -1;
        latency_watch = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------- sequence

  task automatic pcie_wait(input int count);
    repeat (count) @(negedge clk_pcie);
  endtask

  task automatic link_up();
    pcie_wait(4);
    rx_link_clear = 1'b0;
    pcie_wait(6);
    link_clear = 1'b0;
    pcie_wait(2);
    link_stop = 1'b0;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((!rx_quiet || expect_record.size() != 0 || epochs_released != epoch_count) && waited < limit) begin
      pcie_wait(1);
      waited++;
    end
    for (int g = 0; g < 8; g++) begin
      if (pending[g].size() != 0) begin
        fail($sformatf("gpu %0d: %0d writes never issued", g, pending[g].size()));
      end
    end
    if (expect_record.size() != 0 || epochs_released != epoch_count) begin
      fail($sformatf("drain: %0d records and %0d epochs outstanding", expect_record.size(), epoch_count - epochs_released));
    end
  endtask

  // expected flush_error of every released record, from the epoch outcomes
  task automatic check_flags(input int first_epoch);
    int index;
    logic carry;
    index = 0;
    carry = 1'b0;
    for (int e = first_epoch; e < epoch_count; e++) begin
      for (int i = 0; i < epoch_record_counts[e - first_epoch]; i++) begin
        logic want;
        want = epoch_failed[e] || (i == 0 && carry);
        if (index >= flag_epoch.size()) begin
          fail($sformatf("epoch %0d record %0d never released", e, i));
        end else if (flag_epoch[index] != e || flag_value[index] !== want) begin
          fail($sformatf("epoch %0d record %0d: released epoch %0d flush_error %b, expected %b", e, i, flag_epoch[index], flag_value[index], want));
        end
        index++;
      end
      carry = epoch_opens[e - first_epoch] && (epoch_failed[e] || (carry && epoch_record_counts[e - first_epoch] == 0));
    end
  endtask

  int beats_start;
  int queued;

  // event counters against the answers given
  int seen_errors = 0;
  int seen_timeouts = 0;
  int seen_unexpected = 0;
  logic [5:0] last_errors_gray = '0;
  logic [5:0] last_timeouts_gray = '0;
  logic [5:0] last_unexpected_gray = '0;

  always @(posedge clk_pcie) begin
    if (pcie_rst_n) begin
      seen_errors <= seen_errors + int'(6'(gray_to_int(10'(flush_errors_gray)) - gray_to_int(10'(last_errors_gray))));
      seen_timeouts <= seen_timeouts + int'(6'(gray_to_int(10'(flush_timeouts_gray)) - gray_to_int(10'(last_timeouts_gray))));
      seen_unexpected <= seen_unexpected + int'(6'(gray_to_int(10'(unexpected_gray)) - gray_to_int(10'(last_unexpected_gray))));
      last_errors_gray <= flush_errors_gray;
      last_timeouts_gray <= flush_timeouts_gray;
      last_unexpected_gray <= unexpected_gray;
    end
  end

  task automatic check_events();
    pcie_wait(20);
    $display("events: flush errors %0d, time-outs %0d, unexpected %0d", seen_errors, seen_timeouts, seen_unexpected);
    if (seen_errors != want_errors || seen_timeouts != want_timeouts || seen_unexpected != 0) begin
      fail($sformatf("events: expected %0d flush errors and %0d time-outs", want_errors, want_timeouts));
    end
  endtask

  initial begin
    for (int g = 0; g < 8; g++) begin
      writes_pushed[g] = 0;
      writes_done[g] = 0;
      low_since[g] = -1;
      starts_while_low[g] = 0;
      pause_left[g] = 0;
      low_run[g] = 0;
    end
    pcie_wait(6);
    rx_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    link_up();

    // mixed traffic under back-pressure and pauses
    pw_ready_pct = 75;
    fl_ready_pct = 80;
    cr_ready_pct = 70;
    rx_run = 1'b1;
    pcie_wait(20000);
    rx_run = 1'b0;
    drain(20000);
    $display("PASS part mixed traffic: %0d beats, %0d epochs", beats_done, epoch_count);

    // a GPU paused for long holds its lines while the others go on
    pause[3] = 1'b1;
    rx_run = 1'b1;
    pcie_wait(6000);
    if (writes_done[3] != writes_pushed[3] - pending[3].size()) begin
      fail("gpu 3 bookkeeping");
    end
    pause[3] = 1'b0;
    pcie_wait(3000);
    rx_run = 1'b0;
    drain(20000);
    $display("PASS part paused gpu");

    // full rate: fill the ring while every GPU is paused, then let go
    fate_error_pct = 0;
    fate_late_pct = 0;
    pw_ready_pct = 100;
    fl_ready_pct = 100;
    cr_ready_pct = 100;
    random_pauses = 1'b0;
    pcie_wait(300);
    pause = '1;
    whole_writes = 1'b1;
    records_most = 1;
    rx_run = 1'b1;
    while (stg_free_lines > 8'd4) begin
      pcie_wait(1);
    end
    pause = '0;
    while (!(pw_valid && pw_ready)) begin
      pcie_wait(1);
    end
    beats_start = beats_done;
    pcie_wait(100);
    $display("full rate: %0d beats in 100 cycles", beats_done - beats_start);
    if (beats_done - beats_start < 99) begin
      fail("a full ring drains slower than one beat per cycle");
    end
    rx_run = 1'b0;
    whole_writes = 1'b0;
    drain(20000);

    // the same with writes of one line, one chosen every cycle beside the
    // epoch markers
    pause = '1;
    single_writes = 1'b1;
    epoch_most = 16;
    rx_run = 1'b1;
    pcie_wait(20);
    while (stg_free_lines > 8'd4 && !rx_waiting) begin
      pcie_wait(1);
    end
    queued = 128 - int'(stg_free_lines);
    pause = '0;
    while (!(pw_valid && pw_ready)) begin
      pcie_wait(1);
    end
    beats_start = beats_done;
    pcie_wait(100);
    $display("one-line writes: %0d beats in 100 cycles, %0d lines queued", beats_done - beats_start, queued);
    if ((beats_done - beats_start) * 100 < 97 * ((queued < 100) ? queued : 100)) begin
      fail("one-line writes drain slower than one beat per cycle");
    end
    rx_run = 1'b0;
    single_writes = 1'b0;
    epoch_most = 6;
    records_most = 4;
    drain(20000);
    $display("PASS part full rate");

    // first beat latency on an idle path
    pcie_wait(50);
    latency_watch = 1'b1;
    gpu_pick_mask = 8'b0000_0100;
    rx_run = 1'b1;
    pcie_wait(2);
    rx_run = 1'b0;
    drain(2000);
    gpu_pick_mask = 8'hff;
    $display("first beat %0d cycles after the command showed", latency_worst);
    if (latency_worst > 3 || latency_worst == 0) begin
      fail($sformatf("first beat latency %0d cycles", latency_worst));
    end
    check_flags(0);
    $display("PASS part latency");

    // link reset in mid traffic, then traffic again
    check_events();
    fate_error_pct = 2;
    fate_late_pct = 0;
    pw_ready_pct = 75;
    random_pauses = 1'b1;
    rx_run = 1'b1;
    pcie_wait(3000);
    rx_run = 1'b0;
    while (!rx_quiet) begin
      pcie_wait(1);
    end
    link_stop = 1'b1;
    pcie_wait(1);
    while (!idle) begin
      pcie_wait(1);
    end
    if (in_write) begin
      fail("idle inside a write");
    end
    // answers pause over the clear, so that each one is either taken before
    // it or found quarantined after it
    hold_answers = 1'b1;
    pcie_wait(3);
    link_clear = 1'b1;
    rx_link_clear = 1'b1;
    tag_epoch.delete();
    pcie_wait(3);
    hold_answers = 1'b0;
    pcie_wait(7);
    for (int g = 0; g < 8; g++) begin
      pending[g].delete();
      writes_pushed[g] = 0;
      writes_done[g] = 0;
    end
    expect_record.delete();
    flag_epoch.delete();
    flag_value.delete();
    epoch_record_counts.delete();
    epoch_opens.delete();
    stg_head = '0;
    epoch_count = 0;
    epochs_released = 0;
    records_sent = 0;
    records_released = 0;
    epoch_mask = '0;
    epoch_needed.delete();
    epoch_answered.delete();
    epoch_failed.delete();
    epoch_sent.delete();
    epoch_last_sent.delete();
    tag_epoch.delete();
    link_up();
    while (due_at.size() != 0 || late_tag.size() != 0) begin
      pcie_wait(1);
    end
    pcie_wait(10);
    rx_run = 1'b1;
    pcie_wait(8000);
    rx_run = 1'b0;
    drain(20000);
    check_flags(0);
    check_events();
    $display("PASS part link reset");

    if (errors == 0) begin
      $display("PASS tb_pcie_path");
    end else begin
      $display("FAIL tb_pcie_path: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL tb_pcie_path: time limit");
    $error("time limit");
    $finish;
  end

endmodule
