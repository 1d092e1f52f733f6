module tb_link;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SESSION_BITS = 8;
  localparam int SEQUENCE_BITS = 16;

  logic clk_rx;
  logic clk_pcie;
  logic rst_rx_n;
  logic rst_pcie_n;

  initial begin
    clk_rx = 1'b0;
    forever begin
      #416 clk_rx = !clk_rx;
    end
  end

  initial begin
    clk_pcie = 1'b0;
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
  logic follower_ready;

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
    .ready           (follower_ready),
    .leader_up_async (leader_up),
    .follower_up     (follower_up),
    .link_stop       (pcie_stop),
    .link_clear      (pcie_clear),
    .link_up         (pcie_up)
  );

  // a crossing FIFO behind the link
  logic                                   push_valid;
  logic                                   push_ready;
  logic [SESSION_BITS+SEQUENCE_BITS-1:0]  push_data;
  logic                                   pop_valid;
  logic                                   pop_ready;
  logic [SESSION_BITS+SEQUENCE_BITS-1:0]  pop_data;

  rbs_gray_fifo #(.WIDTH(SESSION_BITS + SEQUENCE_BITS), .DEPTH(8)) u_fifo (
    .wr_clk   (clk_rx),
    .wr_rst_n (rx_rst_n),
    .wr_clear (rx_clear),
    .wr_valid (push_valid),
    .wr_ready (push_ready),
    .wr_data  (push_data),
    .rd_clk   (clk_pcie),
    .rd_rst_n (pcie_rst_n),
    .rd_clear (pcie_clear),
    .rd_valid (pop_valid),
    .rd_ready (pop_ready),
    .rd_data  (pop_data)
  );

  int errors;
  int checks;
  int sessions;
  int pushed;
  int popped;
  bit push_enable;
  int drain_cycles;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // writer: one session per rise of the leader's link_up
  logic [SESSION_BITS-1:0]  write_session;
  logic [SEQUENCE_BITS-1:0] write_sequence;
  logic                     rx_up_last;
  logic                     rx_clear_last;

  always @(posedge clk_rx) begin
    rx_up_last <= rx_up;
    rx_clear_last <= rx_clear;
    if (!rx_rst_n) begin
      push_valid <= 1'b0;
    end else if (rx_up && !rx_up_last) begin
      sessions <= sessions + 1;
      write_session <= write_session + 1'b1;
      write_sequence <= '0;
      push_valid <= 1'b0;
    end else if (!rx_up) begin
      push_valid <= 1'b0;
    end else begin
      if (push_valid && push_ready) begin
        pushed <= pushed + 1;
        write_sequence <= write_sequence + 1'b1;
      end
      if (!push_valid || push_ready) begin
        push_valid <= push_enable && ($urandom_range(0, 3) != 0);
      end
    end
  end

  assign push_data = {write_session, write_sequence};

  // reader: a write counts as busy for a few cycles to exercise the drain
  logic [SESSION_BITS-1:0]  read_session;
  logic [SEQUENCE_BITS-1:0] read_sequence;
  logic                     read_started;
  int                       busy_cycles;
  logic [SESSION_BITS-1:0]  pop_session;
  logic [SEQUENCE_BITS-1:0] pop_sequence;

  assign pop_ready = pcie_up && !pcie_stop && busy_cycles == 0;
  assign pcie_idle = busy_cycles == 0;
  assign pop_session = pop_data[SEQUENCE_BITS +: SESSION_BITS];
  assign pop_sequence = pop_data[SEQUENCE_BITS-1:0];

  always @(posedge clk_pcie) begin
    if (!pcie_rst_n) begin
      busy_cycles <= 0;
      read_started <= 1'b0;
    end else if (pop_valid && pop_ready) begin
      popped <= popped + 1;
      read_started <= 1'b1;
      read_session <= pop_session;
      read_sequence <= pop_sequence;
      busy_cycles <= $urandom_range(0, drain_cycles);
      if (read_started && pop_session == read_session) begin
        check(pop_sequence == read_sequence + 1'b1,
              $sformatf("session %0d: word %0d follows %0d", read_session, pop_sequence, read_sequence));
      end else begin
        check(pop_sequence == 0, $sformatf("session %0d starts at word %0d", pop_session, pop_sequence));
        check(pop_session == write_session,
              $sformatf("stale session %0d read while %0d is current", pop_session, write_session));
      end
    end else if (busy_cycles > 0) begin
      busy_cycles <= busy_cycles - 1;
    end
  end

  // the leader clears only while the follower reads nothing
  always @(posedge clk_rx) begin
    if (rx_clear && !rx_clear_last) begin
      check(!pcie_up && pcie_stop, "leader clears while the follower is open");
    end
  end

  // once up, the leader's link_up falls only after a reset of either side,
  // since a fall cuts the session that the clk_rx side has begun
  int resets;
  int resets_at_up;

  always @(negedge rst_rx_n or negedge rst_pcie_n) begin
    resets <= resets + 1;
  end

  always @(posedge clk_rx) begin
    if (rx_up && !rx_up_last) begin
      resets_at_up <= resets;
    end else if (!rx_up && rx_up_last && rx_rst_n) begin
      check(resets != resets_at_up, "link_up of clk_rx falls with no reset since it rose");
    end
  end

  task automatic expect_link_up(input string step, input int limit_ns);
    int waited;
    waited = 0;
    while (!(rx_up && pcie_up) && waited < limit_ns) begin
      #1000;
      waited++;
    end
    checks++;
    if (!(rx_up && pcie_up)) begin
      fail($sformatf("%s: link not up after %0d ns", step, limit_ns));
    end
  endtask

  task automatic traffic(input int cycles);
    push_enable = 1'b1;
    repeat (cycles) @(posedge clk_rx);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    sessions = 0;
    pushed = 0;
    popped = 0;
    push_enable = 1'b0;
    drain_cycles = 3;
    follower_ready = 1'b1;
    resets = 0;
    resets_at_up = 0;
    write_session = '0;
    write_sequence = '0;
    rst_rx_n = 1'b0;
    rst_pcie_n = 1'b0;

    // both resets together
    #5000;
    rst_rx_n = 1'b1;
    rst_pcie_n = 1'b1;
    expect_link_up("power-up", 200);
    traffic(200);

    // clk_rx alone, with long writes draining on the other side
    drain_cycles = 40;
    traffic(50);
    rst_rx_n = 1'b0;
    #4000;
    rst_rx_n = 1'b1;
    checks++;
    if (pcie_up) begin
      @(negedge pcie_up);
    end
    expect_link_up("clk_rx reset", 400);
    traffic(200);
    drain_cycles = 3;

    // clk_pcie alone
    rst_pcie_n = 1'b0;
    #5000;
    rst_pcie_n = 1'b1;
    expect_link_up("clk_pcie reset", 400);
    traffic(200);

    // clk_pcie held while the leader has finished its clear and waits
    rst_pcie_n = 1'b0;
    #300000;
    rst_pcie_n = 1'b1;
    expect_link_up("long clk_pcie reset", 400);
    traffic(200);

    // clk_pcie released first, then clk_rx
    rst_rx_n = 1'b0;
    rst_pcie_n = 1'b0;
    #6000;
    rst_pcie_n = 1'b1;
    #20000;
    rst_rx_n = 1'b1;
    expect_link_up("clk_pcie first", 400);
    traffic(200);

    // a reset of each side in the other's recovery
    rst_rx_n = 1'b0;
    #4000;
    rst_rx_n = 1'b1;
    #7000;
    rst_pcie_n = 1'b0;
    #4000;
    rst_pcie_n = 1'b1;
    expect_link_up("overlapping recoveries", 400);
    traffic(200);

    // the clk_pcie configuration copy loaded late: the follower is held
    // unready over a reset of clk_pcie, the leader times out at least once,
    // and ready rises within one clk_pcie cycle after leader_up falls, while
    // the follower's synchronizer still shows leader_up high
    for (int trial = 0; trial < 8; trial++) begin
      follower_ready = 1'b0;
      rst_pcie_n = 1'b0;
      #5000;
      rst_pcie_n = 1'b1;
      repeat (2 + trial % 3) @(negedge leader_up);
      #(trial * 125);
      follower_ready = 1'b1;
      expect_link_up($sformatf("ready after a leader time-out %0d", trial), 400);
      traffic(100);
    end

    // random resets of either side
    for (int trial = 0; trial < 40; trial++) begin
      drain_cycles = $urandom_range(0, 20);
      traffic($urandom_range(5, 120));
      if ($urandom_range(0, 1) == 0) begin
        rst_rx_n = 1'b0;
      end else begin
        rst_pcie_n = 1'b0;
      end
      #($urandom_range(4000, 12000));
      if ($urandom_range(0, 3) == 0) begin
        rst_rx_n = 1'b0;
        rst_pcie_n = 1'b0;
        #($urandom_range(0, 9000));
      end
      rst_rx_n = 1'b1;
      #($urandom_range(0, 9000));
      rst_pcie_n = 1'b1;
      expect_link_up($sformatf("random reset %0d", trial), 400);
    end
    traffic(200);
    push_enable = 1'b0;
    repeat (50) @(posedge clk_rx);

    checks++;
    if (popped < 500) begin
      fail($sformatf("only %0d words crossed", popped));
    end
    if (errors == 0) begin
      $display("PASS: link reset, %0d sessions, %0d words crossed, %0d checks", sessions, popped, checks);
    end else begin
      $display("FAIL: link reset, %0d errors in %0d checks", errors, checks);
      $fatal(1, "link reset bench failed");
    end
    $finish;
  end

endmodule
