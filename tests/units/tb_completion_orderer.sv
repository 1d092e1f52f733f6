`timescale 1ns / 1ps

module tb_completion_orderer;

  parameter int N = 16;
  localparam int LIMIT = 60;

  // fates of a flush read
  localparam int FATE_NONE = 0;
  localparam int FATE_OK = 1;
  localparam int FATE_ERR = 2;
  localparam int FATE_LOST = 3;
  localparam int FATE_HOLD = 4;
  localparam int FATE_AT = 5;
  localparam int FATE_TWICE = 6;
  localparam int FATE_KEEP = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic link_stop = 1'b0;
  logic link_clear = 1'b1;
  logic idle;
  logic [15:0] flush_timeout = 16'(LIMIT);

  logic        epoch_valid = 1'b0;
  logic [13:0] epoch_data = '0;
  logic        epoch_pop;
  logic        record_valid = 1'b0;
  logic [63:0] record_data = '0;
  logic        record_pop;
  logic        mk_valid = 1'b0;
  logic        mk_ready;
  logic [2:0]  mk_gpu = '0;
  logic [5:0]  mk_entry = '0;
  logic        fl_req_valid;
  logic        fl_req_ready = 1'b0;
  logic [2:0]  fl_req_gpu;
  logic [9:0]  fl_req_tag;
  logic        fl_cpl_valid = 1'b0;
  logic [9:0]  fl_cpl_tag = '0;
  logic        fl_cpl_err = 1'b0;
  logic        cr_valid;
  logic        cr_ready = 1'b0;
  logic [63:0] cr_data;
  logic [9:0]  records_released_gray;
  logic [6:0]  epochs_released_gray;
  logic [5:0]  flush_errors_gray;
  logic [5:0]  flush_timeouts_gray;
  logic [5:0]  unexpected_gray;
  logic [5:0]  records_gray;

  always #0.5 clk = !clk;

  rbs_completion_orderer #(.EPOCH_ENTRIES(N)) dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_rst_n_async       (rst_n),
    .scan_en               (scan_en),
    .link_stop             (link_stop),
    .link_clear            (link_clear),
    .idle                  (idle),
    .flush_timeout         (flush_timeout),
    .epoch_valid           (epoch_valid),
    .epoch_data            (epoch_data),
    .epoch_pop             (epoch_pop),
    .record_valid          (record_valid),
    .record_data           (record_data),
    .record_pop            (record_pop),
    .mk_valid              (mk_valid),
    .mk_ready              (mk_ready),
    .mk_gpu                (mk_gpu),
    .mk_entry              (mk_entry),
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

  int cycle = 0;
  int errors = 0;
  int fl_ready_pct = 100;
  int cr_ready_pct = 100;

  // what the bench has offered
  logic [13:0] epoch_queue [$];
  logic [63:0] record_queue [$];
  logic [8:0]  marker_queue [$];

  // expected records: data and flush_error
  logic [63:0] expect_data [$];
  int          expect_epoch [$];

  // per epoch
  int epoch_count = 0;
  int epochs_released = 0;
  int needed [int];
  int answered [int];
  int must_fail [int];
  int lost_sent_at [int];
  int lost_limit [int];
  logic carry_model = 1'b0;

  // per entry and gpu, for the current use
  int fate [N][8];
  int fate_delay [N][8];
  int owner [N];
  logic [9:0] held_tag [N][8];
  logic [9:0] lost_tags [$];
  logic       held [N][8];

  // pending completions
  int         due_at [$];
  logic [9:0] due_tag [$];
  logic       due_err [$];
  logic       due_counts [$];

  // expected event totals
  int want_errors = 0;
  int want_timeouts = 0;
  int want_unexpected = 0;
  int want_records = 0;
  int seen_errors = 0;
  int seen_timeouts = 0;
  int seen_unexpected = 0;
  int seen_records = 0;
  logic [5:0] last_errors_gray = '0;
  logic [5:0] last_timeouts_gray = '0;
  logic [5:0] last_unexpected_gray = '0;
  logic [5:0] last_records_gray = '0;

  function automatic int gray_to_int(input logic [9:0] gray);
    logic [9:0] bin;
    for (int i = 0; i < 10; i++) begin
      bin[i] = ^(gray >> i);
    end
    return int'(bin);
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  // fifo and marker models: show the head, drop it when the dut takes it
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (epoch_valid && epoch_pop) begin
      void'(epoch_queue.pop_front());
    end
    if (record_valid && record_pop) begin
      void'(record_queue.pop_front());
    end
    if (mk_valid && mk_ready) begin
      void'(marker_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    epoch_valid <= (epoch_queue.size() != 0);
    epoch_data <= (epoch_queue.size() != 0) ? epoch_queue[0] : 14'd0;
    record_valid <= (record_queue.size() != 0);
    record_data <= (record_queue.size() != 0) ? record_queue[0] : 64'd0;
    mk_valid <= (marker_queue.size() != 0);
    mk_entry <= (marker_queue.size() != 0) ? marker_queue[0][8:3] : 6'd0;
    mk_gpu <= (marker_queue.size() != 0) ? marker_queue[0][2:0] : 3'd0;
    fl_req_ready <= ($urandom_range(99) < fl_ready_pct);
    cr_ready <= ($urandom_range(99) < cr_ready_pct);
  end

  // flush responder
  always @(posedge clk) begin
    if (rst_n && fl_req_valid && fl_req_ready) begin
      int entry;
      int gpu;
      int kind;
      entry = int'(fl_req_tag[8:3]);
      gpu = int'(fl_req_tag[2:0]);
      if (entry >= N || gpu != int'(fl_req_gpu)) begin
        fail($sformatf("request tag %h for gpu %0d", fl_req_tag, fl_req_gpu));
      end else begin
        kind = fate[entry][gpu];
        case (kind)
          FATE_OK, FATE_ERR, FATE_TWICE: begin
            due_at.push_back(cycle + $urandom_range(40, 1));
            due_tag.push_back(fl_req_tag);
            due_err.push_back(kind == FATE_ERR);
            due_counts.push_back(1'b1);
            if (kind == FATE_TWICE) begin
              due_at.push_back(cycle + 45);
              due_tag.push_back(fl_req_tag);
              due_err.push_back(1'b0);
              due_counts.push_back(1'b0);
            end
          end
          FATE_AT: begin
            due_at.push_back(cycle + fate_delay[entry][gpu]);
            due_tag.push_back(fl_req_tag);
            due_err.push_back(1'b0);
            due_counts.push_back(1'b1);
          end
          FATE_LOST: begin
            lost_sent_at[owner[entry]] = cycle;
            lost_limit[owner[entry]] = int'(flush_timeout);
            lost_tags.push_back(fl_req_tag);
          end
          FATE_HOLD: begin
            held_tag[entry][gpu] = fl_req_tag;
            held[entry][gpu] = 1'b1;
            lost_sent_at[owner[entry]] = cycle;
            lost_limit[owner[entry]] = int'(flush_timeout);
          end
          FATE_KEEP: begin
            held_tag[entry][gpu] = fl_req_tag;
            held[entry][gpu] = 1'b1;
          end
          default: begin
            fail($sformatf("unexpected request for entry %0d gpu %0d", entry, gpu));
          end
        endcase
        fate[entry][gpu] = FATE_NONE;
      end
    end
  end

  // one completion per cycle, driven for one cycle
  always @(negedge clk) begin
    int pick;
    pick = -1;
    for (int i = 0; i < due_at.size(); i++) begin
      if (pick < 0 && due_at[i] <= cycle) begin
        pick = i;
      end
    end
    if (pick >= 0) begin
      int entry;
      fl_cpl_valid <= 1'b1;
      fl_cpl_tag <= due_tag[pick];
      fl_cpl_err <= due_err[pick];
      entry = int'(due_tag[pick][8:3]);
      if (entry < N && due_counts[pick]) begin
        answered[owner[entry]] = answered[owner[entry]] + 1;
      end
      due_at.delete(pick);
      due_tag.delete(pick);
      due_err.delete(pick);
      due_counts.delete(pick);
    end else begin
      fl_cpl_valid <= 1'b0;
    end
  end

  // records out in order, never before their epoch's reads were answered
  always @(posedge clk) begin
    if (rst_n && cr_valid && cr_ready) begin
      int epoch;
      if (expect_data.size() == 0) begin
        fail($sformatf("record %h with none expected", cr_data));
      end else begin
        epoch = expect_epoch.pop_front();
        if (cr_data !== expect_data[0]) begin
          fail($sformatf("record %h, expected %h (epoch %0d)", cr_data, expect_data[0], epoch));
        end
        void'(expect_data.pop_front());
        if (!must_fail[epoch] && answered[epoch] < needed[epoch]) begin
          fail($sformatf("epoch %0d released after %0d of %0d answers", epoch, answered[epoch], needed[epoch]));
        end
        if (lost_sent_at.exists(epoch) && cycle < lost_sent_at[epoch] + lost_limit[epoch]) begin
          fail($sformatf("epoch %0d released %0d cycles after its lost read", epoch, cycle - lost_sent_at[epoch]));
        end
      end
    end
  end

  // output stability while not taken
  logic       cr_held = 1'b0;
  logic [63:0] cr_last;
  logic       fl_held = 1'b0;
  logic [9:0] fl_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (cr_held && (!cr_valid || cr_data !== cr_last)) begin
        fail("cr_* changed before its transfer");
      end
      if (fl_held && (!fl_req_valid || fl_req_tag !== fl_last)) begin
        fail("fl_req_* changed before its transfer");
      end
      cr_held <= cr_valid && !cr_ready;
      cr_last <= cr_data;
      fl_held <= fl_req_valid && !fl_req_ready;
      fl_last <= fl_req_tag;
    end
  end

  // event counters
  always @(posedge clk) begin
    if (rst_n) begin
      seen_errors <= seen_errors + int'(6'(gray_to_int(10'(flush_errors_gray)) - gray_to_int(10'(last_errors_gray))));
      seen_timeouts <= seen_timeouts + int'(6'(gray_to_int(10'(flush_timeouts_gray)) - gray_to_int(10'(last_timeouts_gray))));
      seen_unexpected <= seen_unexpected + int'(6'(gray_to_int(10'(unexpected_gray)) - gray_to_int(10'(last_unexpected_gray))));
      seen_records <= seen_records + int'(6'(gray_to_int(10'(records_gray)) - gray_to_int(10'(last_records_gray))));
      last_errors_gray <= flush_errors_gray;
      last_timeouts_gray <= flush_timeouts_gray;
      last_unexpected_gray <= unexpected_gray;
      last_records_gray <= records_gray;
      epochs_released <= epochs_released + int'(7'(gray_to_int(10'(epochs_released_gray)) - (epochs_released % 128)));
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // an epoch with its records; fates apply to the GPUs of the mask
  task automatic add_epoch(input logic [7:0] mask, input int count, input logic open,
                           input int fates [8], input int delays [8], input logic fails_at_once);
    int epoch;
    int entry;
    int reads;
    logic failing;
    logic entry_pushed;
    logic [8:0] markers [$];

    while (epoch_count - epochs_released >= N) begin
      @(posedge clk);
    end
    epoch = epoch_count;
    epoch_count++;
    entry = epoch % N;
    owner[entry] = epoch;
    reads = 0;
    failing = fails_at_once;
    for (int g = 0; g < 8; g++) begin
      fate[entry][g] = FATE_NONE;
      if (mask[g]) begin
        fate[entry][g] = fails_at_once ? FATE_NONE : fates[g];
        fate_delay[entry][g] = delays[g];
        reads++;
        if (!fails_at_once) begin
          markers.push_back({6'(entry), 3'(g)});
        end
        if (!fails_at_once && fates[g] == FATE_ERR) begin
          want_errors++;
          failing = 1'b1;
        end
        if (!fails_at_once && (fates[g] == FATE_LOST || fates[g] == FATE_HOLD)) begin
          want_timeouts++;
          failing = 1'b1;
        end
        if (!fails_at_once && fates[g] == FATE_AT && delays[g] > LIMIT) begin
          want_timeouts++;
          failing = 1'b1;
        end
        if (!fails_at_once && fates[g] == FATE_TWICE) begin
          want_unexpected++;
        end
      end
    end
    if (fails_at_once) begin
      want_timeouts++;
      for (int g = 0; g < 8; g++) begin
        if (mask[g]) begin
          markers.push_back({6'(entry), 3'(g)});
        end
      end
    end
    needed[epoch] = failing ? 0 : reads;
    answered[epoch] = 0;
    must_fail[epoch] = failing;

    for (int i = 0; i < count; i++) begin
      logic [63:0] record;
      record = {32'(epoch), 32'(i)} & ~(64'd1 << 52);
      record_queue.push_back(record);
      expect_data.push_back(record | (64'(failing || (i == 0 && carry_model)) << 52));
      expect_epoch.push_back(epoch);
      want_records++;
    end
    carry_model = open && (failing || (carry_model && count == 0));

    // markers may overtake the epoch's own entry
    entry_pushed = 1'b0;
    if ($urandom_range(1) == 0) begin
      epoch_queue.push_back({open, 5'(count), mask});
      entry_pushed = 1'b1;
      wait_cycles($urandom_range(3));
    end
    markers.shuffle();
    foreach (markers[i]) begin
      marker_queue.push_back(markers[i]);
    end
    if (!entry_pushed) begin
      wait_cycles($urandom_range(3));
      epoch_queue.push_back({open, 5'(count), mask});
    end
  endtask

  task automatic add_plain(input logic [7:0] mask, input int count, input logic open);
    int fates [8];
    int delays [8];
    for (int g = 0; g < 8; g++) begin
      fates[g] = FATE_OK;
      delays[g] = 0;
    end
    add_epoch(mask, count, open, fates, delays, 1'b0);
  endtask

  task automatic drain(input int limit_cycles);
    int waited;
    waited = 0;
    while ((expect_data.size() != 0 || epochs_released != epoch_count) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (expect_data.size() != 0 || epochs_released != epoch_count) begin
      fail($sformatf("drain: %0d records and %0d epochs outstanding", expect_data.size(), epoch_count - epochs_released));
    end
  endtask

  // counts: the answer is the one that its entry's current use awaits
  task automatic send_completion(input logic [9:0] tag, input logic counts);
    due_at.push_back(cycle);
    due_tag.push_back(tag);
    due_err.push_back(1'b0);
    due_counts.push_back(counts);
  endtask

  int fates [8];
  int delays [8];
  logic [9:0] old_tag;
  logic [9:0] new_tag;
  int entry_of_a;

  initial begin
    for (int e = 0; e < N; e++) begin
      for (int g = 0; g < 8; g++) begin
        fate[e][g] = FATE_NONE;
        held[e][g] = 1'b0;
      end
    end
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);
    // the credits to clk_rx are cleared by the link clear alone
    link_clear = 1'b0;

    // out of order answers under back-pressure
    fl_ready_pct = 70;
    cr_ready_pct = 60;
    for (int i = 0; i < 40; i++) begin
      add_plain(8'($urandom_range(255, 1)), $urandom_range(5), 1'($urandom_range(1)));
    end
    drain(4000);
    $display("PASS part random order");

    // failed answers
    for (int i = 0; i < 12; i++) begin
      for (int g = 0; g < 8; g++) begin
        fates[g] = ($urandom_range(3) == 0) ? FATE_ERR : FATE_OK;
        delays[g] = 0;
      end
      add_epoch(8'($urandom_range(255, 1)), $urandom_range(4), 1'($urandom_range(1)), fates, delays, 1'b0);
    end
    drain(4000);
    $display("PASS part failed answers");

    // lost answers
    for (int i = 0; i < 6; i++) begin
      for (int g = 0; g < 8; g++) begin
        fates[g] = FATE_OK;
        delays[g] = 0;
      end
      fates[$urandom_range(7)] = FATE_LOST;
      add_epoch(8'hff, $urandom_range(1, 3), 1'b0, fates, delays, 1'b0);
    end
    drain(4000);
    while (lost_tags.size() != 0) begin
      send_completion(lost_tags.pop_front(), 1'b0);
      wait_cycles(1);
    end
    wait_cycles(10);
    $display("PASS part lost answers");

    // an answer on the last cycle of the limit wins, one cycle later loses
    fl_ready_pct = 100;
    cr_ready_pct = 100;
    for (int g = 0; g < 8; g++) begin
      fates[g] = FATE_OK;
      delays[g] = 0;
    end
    fates[3] = FATE_AT;
    delays[3] = LIMIT;
    add_epoch(8'b0000_1000, 2, 1'b0, fates, delays, 1'b0);
    delays[3] = LIMIT + 1;
    add_epoch(8'b0000_1000, 2, 1'b0, fates, delays, 1'b0);
    drain(2000);
    $display("PASS part limit edge");

    // carry of a failed epoch into the packet that ends later
    fl_ready_pct = 80;
    cr_ready_pct = 80;
    for (int g = 0; g < 8; g++) begin
      fates[g] = FATE_OK;
    end
    fates[1] = FATE_ERR;
    add_epoch(8'b0000_0010, 1, 1'b1, fates, delays, 1'b0);
    add_plain(8'b0000_0100, 0, 1'b1);
    add_plain(8'b0000_0100, 2, 1'b0);
    add_epoch(8'b0000_0010, 3, 1'b1, fates, delays, 1'b0);
    add_plain(8'b0001_0000, 2, 1'b0);
    drain(2000);
    $display("PASS part carry");

    // duplicate answers and tags never sent
    for (int g = 0; g < 8; g++) begin
      fates[g] = FATE_OK;
    end
    fates[6] = FATE_TWICE;
    add_epoch(8'b0100_0001, 1, 1'b0, fates, delays, 1'b0);
    drain(2000);
    send_completion({1'b0, 6'd50, 3'd2}, 1'b0);
    want_unexpected++;
    send_completion({1'b1, 6'd3, 3'd7}, 1'b0);
    want_unexpected++;
    wait_cycles(60);
    $display("PASS part unexpected tags");

    // a late answer must not release the entry's next use
    for (int g = 0; g < 8; g++) begin
      fates[g] = FATE_OK;
    end
    fates[2] = FATE_HOLD;
    entry_of_a = epoch_count % N;
    add_epoch(8'b0000_0100, 2, 1'b0, fates, delays, 1'b0);
    drain(2000);
    if (!held[entry_of_a][2]) begin
      fail("the held read was never sent");
    end
    old_tag = held_tag[entry_of_a][2];
    held[entry_of_a][2] = 1'b0;
    for (int i = 0; i < N - 1; i++) begin
      add_plain(8'b0000_0001, 1, 1'b0);
    end
    fates[2] = FATE_KEEP;
    add_epoch(8'b0000_0100, 2, 1'b0, fates, delays, 1'b0);
    while (!held[entry_of_a][2]) begin
      @(posedge clk);
    end
    new_tag = held_tag[entry_of_a][2];
    if (new_tag[8:0] != old_tag[8:0] || new_tag[9] == old_tag[9]) begin
      fail($sformatf("reused entry sent tag %h after %h", new_tag, old_tag));
    end
    send_completion(old_tag, 1'b0);
    wait_cycles(LIMIT / 2);
    send_completion(new_tag, 1'b1);
    drain(2000);
    $display("PASS part late answer after reuse");

    // both generations out of use: the third use fails without a request
    for (int g = 0; g < 8; g++) begin
      fates[g] = FATE_OK;
    end
    fates[5] = FATE_HOLD;
    entry_of_a = epoch_count % N;
    add_epoch(8'b0010_0000, 1, 1'b0, fates, delays, 1'b0);
    for (int i = 0; i < N - 1; i++) begin
      add_plain(8'b0000_0001, 1, 1'b0);
    end
    add_epoch(8'b0010_0000, 1, 1'b0, fates, delays, 1'b0);
    for (int i = 0; i < N - 1; i++) begin
      add_plain(8'b0000_0001, 1, 1'b0);
    end
    drain(4000);
    add_epoch(8'b0010_0000, 1, 1'b0, fates, delays, 1'b1);
    drain(2000);
    for (int i = 0; i < N - 1; i++) begin
      add_plain(8'b0000_0001, 1, 1'b0);
    end
    drain(2000);
    send_completion({1'b0, 6'(entry_of_a), 3'd5}, 1'b0);
    wait_cycles(1);
    send_completion({1'b1, 6'(entry_of_a), 3'd5}, 1'b0);
    wait_cycles(10);
    for (int i = 0; i < 2 * N; i++) begin
      add_plain(8'($urandom_range(255, 1)), $urandom_range(3), 1'b0);
    end
    drain(4000);
    $display("PASS part both generations out of use");

    // lowering the limit with reads outstanding
    for (int g = 0; g < 8; g++) begin
      fates[g] = FATE_OK;
    end
    fates[0] = FATE_LOST;
    add_epoch(8'b0000_0011, 1, 1'b0, fates, delays, 1'b0);
    wait_cycles(20);
    flush_timeout = 16'(LIMIT - 15);
    add_epoch(8'b0000_0011, 1, 1'b0, fates, delays, 1'b0);
    add_epoch(8'b0000_0011, 1, 1'b0, fates, delays, 1'b0);
    drain(2000);
    flush_timeout = 16'(LIMIT);
    $display("PASS part lowered limit");

    wait_cycles(50);
    if (seen_errors != want_errors) begin
      fail($sformatf("FLUSH_ERRORS %0d, expected %0d", seen_errors, want_errors));
    end
    if (seen_timeouts != want_timeouts) begin
      fail($sformatf("FLUSH_TIMEOUTS %0d, expected %0d", seen_timeouts, want_timeouts));
    end
    if (seen_unexpected != want_unexpected) begin
      fail($sformatf("UNEXPECTED %0d, expected %0d", seen_unexpected, want_unexpected));
    end
    if (seen_records != want_records) begin
      fail($sformatf("RECORDS %0d, expected %0d", seen_records, want_records));
    end
    if (gray_to_int(records_released_gray) != want_records % 1024) begin
      fail("record credits do not match the records released");
    end
    $display("records %0d, epochs %0d, errors %0d, timeouts %0d, unexpected %0d",
             seen_records, epochs_released, seen_errors, seen_timeouts, seen_unexpected);
    if (errors == 0) begin
      $display("PASS tb_completion_orderer");
    end else begin
      $display("FAIL tb_completion_orderer: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_completion_orderer: time limit");
    $error("time limit");
    $finish;
  end

endmodule
