module tb_crossings;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int QUEUES = 8;
  localparam int ENTRIES = 32;
  localparam int PCIE_RESETS = 24;
  localparam int RX_RESETS = 6;

  logic clk_rx;
  logic clk_pcie;
  logic rst_rx_n;
  logic rst_pcie_n;
  logic rst_cfg_n;

  initial begin
    clk_rx = 1'b0;
    forever begin
      #416 clk_rx = !clk_rx;
    end
  end

  initial begin
    clk_pcie = 1'b0;
    #130;
    forever begin
      #500 clk_pcie = !clk_pcie;
    end
  end

  logic rx_rst_n;
  logic pcie_rst_n;

  rbs_reset_sync u_rx_reset (
    .clk        (clk_rx),
    .rst_n      (rst_rx_n),
    .test_mode  (1'b0),
    .rst_n_sync (rx_rst_n)
  );

  rbs_reset_sync u_pcie_reset (
    .clk        (clk_pcie),
    .rst_n      (rst_pcie_n),
    .test_mode  (1'b0),
    .rst_n_sync (pcie_rst_n)
  );

  // link
  logic leader_up;
  logic follower_up;
  logic rx_clear;
  logic rx_up;
  logic pcie_stop;
  logic pcie_clear;
  logic pcie_up;
  logic pcie_idle;

  rbs_link_leader u_leader (
    .clk               (clk_rx),
    .rst_n             (rx_rst_n),
    .follower_up_async (follower_up),
    .leader_up         (leader_up),
    .link_clear        (rx_clear),
    .link_up           (rx_up)
  );

  rbs_link_follower u_follower (
    .clk             (clk_pcie),
    .rst_n           (pcie_rst_n),
    .idle            (pcie_idle),
    .ready           (1'b1),
    .leader_up_async (leader_up),
    .follower_up     (follower_up),
    .link_stop       (pcie_stop),
    .link_clear      (pcie_clear),
    .link_up         (pcie_up)
  );

  int errors;
  int checks;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // a Gray pointer either stays or takes one step forward
  function automatic bit gray_step_ok(input logic [15:0] previous, input logic [15:0] current, input int width);
    logic [15:0] previous_bin;
    logic [15:0] current_bin;
    logic [15:0] mask;
    mask = (16'd1 << width) - 16'd1;
    for (int i = 0; i < 16; i++) begin
      previous_bin[i] = ^(previous >> i);
      current_bin[i] = ^(current >> i);
    end
    return (((current_bin - previous_bin) & mask) <= 16'd1) && ($countones(previous ^ current) <= 1);
  endfunction

  // A pointer read by the other side may jump only while the link of that
  // side is down, because only then is the value it sees unused.
  task automatic watch(input string name, input int index, input logic [15:0] previous,
                       input logic [15:0] current, input int width, input bit reader_up);
    if (reader_up) begin
      checks++;
      if ($isunknown(previous) || $isunknown(current) || !gray_step_ok(previous, current, width)) begin
        if (index >= 0) begin
          name = $sformatf("%s %0d", name, index);
        end
        fail($sformatf("%s moved from %h to %h in one cycle while its reader's link is up", name, previous, current));
      end
    end
  endtask

  // command queues
  logic [QUEUES-1:0]       push;
  logic [63:0]             push_entry;
  logic [QUEUES-1:0][6:0]  free;
  logic [QUEUES-1:0]       valid;
  logic [QUEUES-1:0][63:0] entry;
  logic [QUEUES-1:0]       pop;
  logic [QUEUES-1:0][6:0]  queue_rd_gray;
  logic [QUEUES-1:0][6:0]  queue_wr_gray;
  logic [QUEUES-1:0][6:0]  queue_rd_gray_at_wr;

  for (genvar g = 0; g < QUEUES; g++) begin : g_queue
    logic [8:0] span;

    rbs_command_queue u_queue (
      .scan_en    (1'b0),
      .wr_clk     (clk_rx),
      .wr_rst_n   (rx_rst_n),
      .wr_clear   (rx_clear),
      .push       (push[g]),
      .push_entry (push_entry),
      .free       (free[g]),
      .rd_clk     (clk_pcie),
      .rd_rst_n   (pcie_rst_n),
      .rd_clear   (pcie_clear),
      .rd_hold    (pcie_stop),
      .valid      (valid[g]),
      .entry      (entry[g]),
      .span       (span),
      .pop        (pop[g])
    );

    assign queue_rd_gray[g] = u_queue.rd_gray;
    assign queue_wr_gray[g] = u_queue.wr_gray;
    assign queue_rd_gray_at_wr[g] = u_queue.rd_gray_at_wr;

    logic [6:0] rd_gray_last;
    logic [6:0] wr_gray_last;

    always @(negedge clk_pcie) begin
      watch("read pointer of queue", g, 16'(rd_gray_last), 16'(queue_rd_gray[g]), 7, rx_up);
      rd_gray_last <= queue_rd_gray[g];
    end

    always @(negedge clk_rx) begin
      watch("write pointer of queue", g, 16'(wr_gray_last), 16'(queue_wr_gray[g]), 7, pcie_up);
      wr_gray_last <= queue_wr_gray[g];
    end
  end

  // staging ring, tracked by line only
  logic [7:0] head;
  logic [7:0] free_lines;
  logic       release_valid;
  logic [6:0] release_line;
  logic [2:0] release_count;
  logic [511:0] stg_rd_data;
  logic [7:0]   stg_info_rd_data;

  rbs_staging_buffer u_staging (
    .wr_clk        (clk_rx),
    .wr_rst_n      (rx_rst_n),
    .scan_en       (1'b0),
    .wr_en         (1'b0),
    .wr_line       (7'd0),
    .wr_data       ('0),
    .wr_mask       ('0),
    .info_en       (1'b0),
    .info_line     (7'd0),
    .info_data     (8'd0),
    .head          (head),
    .free_lines    (free_lines),
    .rd_clk        (clk_pcie),
    .rd_rst_n      (pcie_rst_n),
    .rd_clear      (pcie_clear),
    .rd_en         (1'b0),
    .rd_line       (7'd0),
    .rd_data       (stg_rd_data),
    .info_rd_line  (7'd0),
    .info_rd_data  (stg_info_rd_data),
    .release_valid (release_valid),
    .release_line  (release_line),
    .release_count (release_count)
  );

  // epoch and record FIFOs and the orderer, with epochs that write no GPU
  logic         epoch_wr_valid;
  logic         epoch_wr_ready;
  logic [13:0]  epoch_wr_data;
  logic         record_wr_valid;
  logic         record_wr_ready;
  logic [63:0]  record_wr_data;
  logic         epoch_valid;
  logic [13:0]  epoch_data;
  logic         epoch_pop;
  logic         record_valid;
  logic [63:0]  record_data;
  logic         record_pop;
  logic         mk_ready;
  logic         fl_req_valid;
  logic [2:0]   fl_req_gpu;
  logic [9:0]   fl_req_tag;
  logic         cr_valid;
  logic         cr_ready;
  logic [63:0]  cr_data;
  logic [9:0]   records_released_gray;
  logic [6:0]   epochs_released_gray;
  logic [5:0]   flush_errors_gray;
  logic [5:0]   flush_timeouts_gray;
  logic [5:0]   unexpected_gray;
  logic [5:0]   records_gray;

  rbs_gray_fifo #(.WIDTH(14), .DEPTH(64)) u_epoch_fifo (
    .wr_clk   (clk_rx),
    .wr_rst_n (rx_rst_n),
    .wr_clear (rx_clear),
    .wr_valid (epoch_wr_valid),
    .wr_ready (epoch_wr_ready),
    .wr_data  (epoch_wr_data),
    .rd_clk   (clk_pcie),
    .rd_rst_n (pcie_rst_n),
    .rd_clear (pcie_clear),
    .rd_valid (epoch_valid),
    .rd_ready (epoch_pop),
    .rd_data  (epoch_data)
  );

  rbs_gray_fifo #(.WIDTH(64), .DEPTH(8)) u_record_fifo (
    .wr_clk   (clk_rx),
    .wr_rst_n (rx_rst_n),
    .wr_clear (rx_clear),
    .wr_valid (record_wr_valid),
    .wr_ready (record_wr_ready),
    .wr_data  (record_wr_data),
    .rd_clk   (clk_pcie),
    .rd_rst_n (pcie_rst_n),
    .rd_clear (pcie_clear),
    .rd_valid (record_valid),
    .rd_ready (record_pop),
    .rd_data  (record_data)
  );

  rbs_completion_orderer #(.EPOCH_ENTRIES(ENTRIES)) u_orderer (
    .clk                   (clk_pcie),
    .rst_n                 (pcie_rst_n),
    .cfg_rst_n_async       (rst_cfg_n),
    .scan_en               (1'b0),
    .link_stop             (pcie_stop),
    .link_clear            (pcie_clear),
    .idle                  (pcie_idle),
    .flush_timeout         (16'd400),
    .epoch_valid           (epoch_valid),
    .epoch_data            (epoch_data),
    .epoch_pop             (epoch_pop),
    .record_valid          (record_valid),
    .record_data           (record_data),
    .record_pop            (record_pop),
    .mk_valid              (1'b0),
    .mk_ready              (mk_ready),
    .mk_gpu                (3'd0),
    .mk_entry              (6'd0),
    .fl_req_valid          (fl_req_valid),
    .fl_req_ready          (1'b1),
    .fl_req_gpu            (fl_req_gpu),
    .fl_req_tag            (fl_req_tag),
    .fl_cpl_valid          (1'b0),
    .fl_cpl_tag            (10'd0),
    .fl_cpl_err            (1'b0),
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

  // pointers read by clk_rx
  logic [7:0] tail_gray_last;
  logic [9:0] records_released_last;
  logic [6:0] epochs_released_last;
  logic [6:0] epoch_rd_last;
  logic [3:0] record_rd_last;
  logic [5:0] records_count_last;

  always @(negedge clk_pcie) begin
    watch("staging tail", -1, 16'(tail_gray_last), 16'(u_staging.tail_gray), 8, rx_up);
    watch("released records", -1, 16'(records_released_last), 16'(records_released_gray), 10, rx_up);
    watch("released epochs", -1, 16'(epochs_released_last), 16'(epochs_released_gray), 7, rx_up);
    watch("epoch FIFO read pointer", -1, 16'(epoch_rd_last), 16'(u_epoch_fifo.rd_gray), 7, rx_up);
    watch("record FIFO read pointer", -1, 16'(record_rd_last), 16'(u_record_fifo.rd_gray), 4, rx_up);
    // clk_cfg is reset only at power-up, so the record count is always read
    watch("record event count", -1, 16'(records_count_last), 16'(records_gray), 6, rst_cfg_n);
    tail_gray_last <= u_staging.tail_gray;
    records_released_last <= records_released_gray;
    epochs_released_last <= epochs_released_gray;
    epoch_rd_last <= u_epoch_fifo.rd_gray;
    record_rd_last <= u_record_fifo.rd_gray;
    records_count_last <= records_gray;
  end

  // pointers read by clk_pcie
  logic [6:0] epoch_wr_last;
  logic [3:0] record_wr_last;

  always @(negedge clk_rx) begin
    watch("epoch FIFO write pointer", -1, 16'(epoch_wr_last), 16'(u_epoch_fifo.wr_gray), 7, pcie_up);
    watch("record FIFO write pointer", -1, 16'(record_wr_last), 16'(u_record_fifo.wr_gray), 4, pcie_up);
    epoch_wr_last <= u_epoch_fifo.wr_gray;
    record_wr_last <= u_record_fifo.wr_gray;
  end

  // both sides start from empty structures when the link comes up
  logic rx_up_last;

  always @(negedge clk_rx) begin
    rx_up_last <= rx_up;
    if (rx_up && !rx_up_last) begin
      checks++;
      if (queue_rd_gray != '0 || queue_wr_gray != '0 || queue_rd_gray_at_wr != '0
          || u_staging.tail_gray != '0 || u_staging.tail_gray_at_wr != '0
          || records_released_gray != '0 || epochs_released_gray != '0
          || u_epoch_fifo.rd_gray != '0 || u_epoch_fifo.wr_gray != '0
          || u_record_fifo.rd_gray != '0 || u_record_fifo.wr_gray != '0) begin
        fail("a crossing pointer is not zero when the link comes up");
      end
    end
  end

  // clk_rx traffic: one command per cycle, most of them to GPU 7, a line
  // span with some, and records closed into epochs
  int          pushed;
  int          records_written;
  int          epochs_written;
  logic [6:0]  epochs_seen_gray;
  logic [6:0]  epochs_seen_gray_sync;
  logic [9:0]  records_seen_gray;
  logic [9:0]  records_seen_gray_sync;
  logic [6:0]  epochs_seen;
  logic [9:0]  records_seen;
  logic [6:0]  opened;
  logic [9:0]  started;
  int          epoch_target;
  int          epoch_records;
  logic        record_taken;
  logic        epoch_taken;

  always @(posedge clk_rx) begin
    record_taken <= record_wr_valid && record_wr_ready;
    epoch_taken <= epoch_wr_valid && epoch_wr_ready;
    epochs_seen_gray_sync <= epochs_released_gray;
    epochs_seen_gray <= epochs_seen_gray_sync;
    records_seen_gray_sync <= records_released_gray;
    records_seen_gray <= records_seen_gray_sync;
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      epochs_seen[i] = ^(epochs_seen_gray >> i);
    end
    for (int i = 0; i < 10; i++) begin
      records_seen[i] = ^(records_seen_gray >> i);
    end
  end

  initial begin
    push = '0;
    push_entry = '0;
    head = '0;
    epoch_wr_valid = 1'b0;
    epoch_wr_data = '0;
    record_wr_valid = 1'b0;
    record_wr_data = '0;
    opened = '0;
    started = '0;
    epoch_target = 1;
    epoch_records = 0;
    pushed = 0;
    records_written = 0;
    epochs_written = 0;
  end

  always @(negedge clk_rx) begin
    int gpu;
    int lines;

    push = '0;

    if (rx_clear) begin
      head = '0;
      opened = '0;
      started = '0;
      epoch_records = 0;
      record_wr_valid = 1'b0;
      epoch_wr_valid = 1'b0;
    end else if (!rx_rst_n || !rx_up) begin
      record_wr_valid = 1'b0;
      epoch_wr_valid = 1'b0;
    end else begin
      // command push; free leaves out the pushes of the last two cycles
      gpu = ($urandom_range(0, 1) == 0) ? 7 : $urandom_range(0, QUEUES - 1);
      lines = ($urandom_range(0, 7) == 0) ? $urandom_range(1, 5) : 0;
      if (free[gpu] >= 7'd3 && int'(free_lines) >= lines) begin
        push[gpu] = 1'b1;
        push_entry = {8'(gpu), 16'(pushed), 29'd0, 3'(lines), 1'b0, head[6:0]};
        head = head + 8'(lines);
        pushed++;
      end

      // records, then the epoch that holds them
      if (record_taken) begin
        started = started + 10'd1;
        epoch_records++;
        records_written++;
      end
      if (epoch_taken) begin
        opened = opened + 7'd1;
        epoch_records = 0;
        epoch_target = $urandom_range(0, 16);
        epochs_written++;
      end
      record_wr_valid = (epoch_records < epoch_target) && (10'(started - records_seen) < 10'd500)
        && ($urandom_range(0, 3) == 0);
      record_wr_data = {32'(records_written), 32'(started)};
      epoch_wr_valid = (epoch_records >= epoch_target) && (7'(opened - epochs_seen) < 7'(ENTRIES - 1));
      epoch_wr_data = {1'b0, 5'(epoch_records), 8'd0};
    end
  end

  // clk_pcie traffic: writes taken round robin while pw_ready is high in 70%
  // of cycles, lines released as each write is taken
  int popped;
  int pop_start;

  initial begin
    pop = '0;
    release_valid = 1'b0;
    release_line = '0;
    release_count = '0;
    cr_ready = 1'b0;
    popped = 0;
    pop_start = 0;
  end

  always @(negedge clk_pcie) begin
    pop = '0;
    release_valid = 1'b0;
    cr_ready = ($urandom_range(0, 9) < 7);
    if (pcie_rst_n && !pcie_stop && ($urandom_range(0, 9) < 7)) begin
      for (int step = 0; step < QUEUES; step++) begin
        int g;
        g = (pop_start + step) % QUEUES;
        if (pop == '0 && valid[g] === 1'b1) begin
          pop[g] = 1'b1;
          release_valid = (entry[g][10:8] != 3'd0);
          release_line = entry[g][6:0];
          release_count = entry[g][10:8];
          pop_start = g + 1;
          popped++;
        end
      end
    end
  end

  // schedule
  task automatic expect_link_up(input string step);
    int waited;
    waited = 0;
    while (!(rx_up && pcie_up) && waited < 2000) begin
      #1000;
      waited++;
    end
    checks++;
    if (!(rx_up && pcie_up)) begin
      fail($sformatf("%s: link not up current 2 us", step));
    end
  endtask

  int pcie_resets;
  int rx_resets;
  int released_total;

  always @(posedge clk_pcie) begin
    if (u_orderer.rec_read === 1'b1) begin
      released_total++;
    end
  end

  initial begin
    errors = 0;
    checks = 0;
    pcie_resets = 0;
    rx_resets = 0;
    released_total = 0;
    rst_rx_n = 1'b0;
    rst_pcie_n = 1'b0;
    rst_cfg_n = 1'b0;

    #5000;
    rst_rx_n = 1'b1;
    rst_pcie_n = 1'b1;
    rst_cfg_n = 1'b1;
    expect_link_up("power-up");

    // clk_pcie alone at random times, with a few of clk_rx between
    for (int trial = 0; trial < PCIE_RESETS + RX_RESETS; trial++) begin
      #($urandom_range(500000, 5000000));
      if (trial % 5 == 4) begin
        rst_rx_n = 1'b0;
        #($urandom_range(4000, 40000));
        rst_rx_n = 1'b1;
        rx_resets++;
      end else begin
        rst_pcie_n = 1'b0;
        #($urandom_range(4000, 40000));
        rst_pcie_n = 1'b1;
        pcie_resets++;
      end
      expect_link_up($sformatf("reset %0d", trial));
    end
    #500000;

    checks++;
    if (popped < 20000 || released_total < 2000) begin
      fail($sformatf("too little traffic: %0d commands taken, %0d records released", popped, released_total));
    end
    if (errors == 0) begin
      $display("PASS: crossings, %0d clk_pcie and %0d clk_rx resets, %0d commands pushed, %0d taken, %0d records released, %0d checks",
               pcie_resets, rx_resets, pushed, popped, released_total, checks);
    end else begin
      $display("FAIL: crossings, %0d errors in %0d checks", errors, checks);
      $fatal(1, "crossing bench failed");
    end
    $finish;
  end

endmodule
