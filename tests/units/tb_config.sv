module tb_config;

  timeunit 1ps;
  timeprecision 100fs;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] EPOCH_TIME = 12'h004;
  localparam logic [11:0] FLUSH_TIMEOUT = 12'h008;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] PACKETS = 12'h100;

  logic clk_rx;
  logic clk_cfg;
  logic clk_pcie;
  logic rst_rx_n;
  logic rst_cfg_n;
  logic rst_pcie_n;

  // clk_cfg rises on every other clk_rx rising edge
  initial begin
    clk_rx = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      clk_rx = 1'b1;
      clk_cfg = 1'b1;
      #416.5;
      clk_rx = 1'b0;
      #416.5;
      clk_rx = 1'b1;
      #416.5;
      clk_rx = 1'b0;
      clk_cfg = 1'b0;
      #416.5;
    end
  end

  initial begin
    clk_pcie = 1'b0;
    #130;
    forever begin
      clk_pcie = 1'b1;
      #500;
      clk_pcie = 1'b0;
      #500;
    end
  end

  logic rx_rst_n;
  logic cfg_rst_n;
  logic pcie_rst_n;

  rbs_reset_sync u_rx_reset (
    .clk        (clk_rx),
    .rst_n      (rst_rx_n),
    .test_mode  (1'b0),
    .rst_n_sync (rx_rst_n)
  );

  rbs_reset_sync u_cfg_reset (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .test_mode  (1'b0),
    .rst_n_sync (cfg_rst_n)
  );

  rbs_reset_sync u_pcie_reset (
    .clk        (clk_pcie),
    .rst_n      (rst_pcie_n),
    .test_mode  (1'b0),
    .rst_n_sync (pcie_rst_n)
  );

  // register interface
  logic        csr_awvalid;
  logic        csr_awready;
  logic [11:0] csr_awaddr;
  logic        csr_wvalid;
  logic        csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0]  csr_wstrb;
  logic        csr_bvalid;
  logic        csr_bready;
  logic [1:0]  csr_bresp;
  logic        csr_arvalid;
  logic        csr_arready;
  logic [11:0] csr_araddr;
  logic        csr_rvalid;
  logic        csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;

  // copies
  logic [8:0]  rx_published;
  logic        rx_update_req;
  logic        rx_update_ack;
  logic        rx_load_req;
  logic [8:0]  rx_copy;
  logic        rx_loaded;
  logic        rx_between;
  logic [15:0] pcie_published;
  logic        pcie_update_req;
  logic        pcie_update_ack;
  logic        pcie_load_req;
  logic [15:0] pcie_copy;
  logic        pcie_loaded;
  logic        pcie_between;

  // events
  logic [2:0]  rx_events;
  logic [3:0]  pcie_events;
  logic        rx_packet_open;
  logic [5:0]  rx_gray [3];
  logic [5:0]  pcie_gray [4];

  rbs_config dut (
    .clk                      (clk_cfg),
    .rst_n                    (cfg_rst_n),
    .csr_awvalid              (csr_awvalid),
    .csr_awready              (csr_awready),
    .csr_awaddr               (csr_awaddr),
    .csr_wvalid               (csr_wvalid),
    .csr_wready               (csr_wready),
    .csr_wdata                (csr_wdata),
    .csr_wstrb                (csr_wstrb),
    .csr_bvalid               (csr_bvalid),
    .csr_bready               (csr_bready),
    .csr_bresp                (csr_bresp),
    .csr_arvalid              (csr_arvalid),
    .csr_arready              (csr_arready),
    .csr_araddr               (csr_araddr),
    .csr_rvalid               (csr_rvalid),
    .csr_rready               (csr_rready),
    .csr_rdata                (csr_rdata),
    .csr_rresp                (csr_rresp),
    .rx_values                (rx_published),
    .rx_update_req            (rx_update_req),
    .rx_update_ack_async      (rx_update_ack),
    .rx_load_req_async        (rx_load_req),
    .pcie_values              (pcie_published),
    .pcie_update_req          (pcie_update_req),
    .pcie_update_ack_async    (pcie_update_ack),
    .pcie_load_req_async      (pcie_load_req),
    .rx_accepting_async       (rx_loaded),
    .rx_packets_gray          (rx_gray[0]),
    .rx_truncated_gray        (rx_gray[1]),
    .rx_dropped_gray          (rx_gray[2]),
    .pcie_running_async       (pcie_loaded),
    .pcie_flush_errors_gray   (pcie_gray[0]),
    .pcie_flush_timeouts_gray (pcie_gray[1]),
    .pcie_unexpected_gray     (pcie_gray[2]),
    .pcie_records_gray        (pcie_gray[3])
  );

  rbs_config_copy #(.WIDTH(9), .RESET_VALUE({8'h24, 1'b0})) u_rx_copy (
    .clk              (clk_rx),
    .rst_n            (rx_rst_n),
    .between          (rx_between),
    .values_async     (rx_published),
    .update_req_async (rx_update_req),
    .update_ack       (rx_update_ack),
    .load_req         (rx_load_req),
    .values           (rx_copy),
    .loaded           (rx_loaded)
  );

  rbs_config_copy #(.WIDTH(16), .RESET_VALUE(16'h1000)) u_pcie_copy (
    .clk              (clk_pcie),
    .rst_n            (pcie_rst_n),
    .between          (pcie_between),
    .values_async     (pcie_published),
    .update_req_async (pcie_update_req),
    .update_ack       (pcie_update_ack),
    .load_req         (pcie_load_req),
    .values           (pcie_copy),
    .loaded           (pcie_loaded)
  );

  for (genvar index = 0; index < 3; index++) begin : g_rx_events
    rbs_event_count u_count (
      .clk             (clk_rx),
      .rst_n           (rx_rst_n),
      .cfg_rst_n_async (cfg_rst_n),
      .event_pulse     (rx_pulses[index]),
      .gray            (rx_gray[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_pcie_events
    rbs_event_count u_count (
      .clk             (clk_pcie),
      .rst_n           (pcie_rst_n),
      .cfg_rst_n_async (cfg_rst_n),
      .event_pulse     (pcie_events[index]),
      .gray            (pcie_gray[index])
    );
  end

  // checking
  int errors;
  int checks;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0t ps: %s", $time, message);
      end
    end
  endtask

  // event sources and their expected totals; the third clk_rx source also
  // counts a packet that a clk_rx reset cuts off, as the receive path does
  bit          events_on;
  bit          bench_start;
  int unsigned rx_expected [3];
  int unsigned pcie_expected [4];
  int unsigned base [7];
  logic [2:0]  rx_pulses;

  assign rx_pulses = {rx_events[2] || (!rx_rst_n && rx_packet_open), rx_events[1:0]};

  always @(posedge clk_rx) begin
    for (int index = 0; index < 3; index++) begin
      if (bench_start) begin
        rx_expected[index] <= 0;
      end else if (rx_pulses[index]) begin
        rx_expected[index] <= rx_expected[index] + 1;
      end
    end
    if (!rx_rst_n) begin
      rx_events <= '0;
      rx_packet_open <= 1'b0;
    end else begin
      rx_events <= events_on ? 3'($urandom()) : 3'd0;
      if (events_on && $urandom_range(0, 7) == 0) begin
        rx_packet_open <= !rx_packet_open;
      end
    end
  end

  always @(posedge clk_pcie) begin
    for (int index = 0; index < 4; index++) begin
      if (bench_start) begin
        pcie_expected[index] <= 0;
      end else if (pcie_events[index]) begin
        pcie_expected[index] <= pcie_expected[index] + 1;
      end
    end
    if (!pcie_rst_n) begin
      pcie_events <= '0;
    end else begin
      pcie_events <= events_on ? 4'($urandom()) : 4'd0;
    end
  end

  // register access
  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge clk_cfg);
    #10;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit address_done;
    bit data_done;
    int bready_delay;
    int data_delay;
    address_done = 1'b0;
    data_done = 1'b0;
    data_delay = $urandom_range(0, 2);
    bready_delay = $urandom_range(0, 3);
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    while (!address_done || !data_done) begin
      if (data_delay == 0 && !data_done) begin
        csr_wvalid = 1'b1;
        csr_wdata = data;
        csr_wstrb = strobe;
      end
      if (data_delay > 0) begin
        data_delay--;
      end
      @(posedge clk_cfg);
      if (csr_awvalid && csr_awready) begin
        address_done = 1'b1;
      end
      if (csr_wvalid && csr_wready) begin
        data_done = 1'b1;
      end
      #10;
      if (address_done) begin
        csr_awvalid = 1'b0;
      end
      if (data_done) begin
        csr_wvalid = 1'b0;
      end
    end
    repeat (bready_delay) begin
      @(posedge clk_cfg);
      #10;
    end
    csr_bready = 1'b1;
    do begin
      @(posedge clk_cfg);
    end while (!csr_bvalid);
    check(csr_bresp == 2'b00, "write response not OKAY");
    #10;
    csr_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    csr_arvalid = 1'b1;
    csr_araddr = address;
    do begin
      @(posedge clk_cfg);
    end while (!csr_arready);
    #10;
    csr_arvalid = 1'b0;
    repeat ($urandom_range(0, 2)) begin
      @(posedge clk_cfg);
      #10;
    end
    csr_rready = 1'b1;
    do begin
      @(posedge clk_cfg);
    end while (!csr_rvalid);
    data = csr_rdata;
    check(csr_rresp == 2'b00, "read response not OKAY");
    #10;
    csr_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    csr_read(address, data);
    check(data === value, $sformatf("%s: read 0x%08h, expected 0x%08h", what, data, value));
  endtask

  function automatic int unsigned expected(input int index);
    return ((index < 3) ? rx_expected[index] : pcie_expected[index - 3]) - base[index];
  endfunction

  task automatic expect_counters(input string what);
    logic [31:0] data;
    events_on = 1'b0;
    cfg_cycles(16);
    for (int index = 0; index < 7; index++) begin
      csr_read(PACKETS + 12'(4 * index), data);
      check(data == expected(index), $sformatf("%s: counter %0d reads %0d, expected %0d",
                                               what, index, data, expected(index)));
    end
  endtask

  task automatic wait_loaded(input string what);
    int waited;
    waited = 0;
    while (!(rx_loaded && pcie_loaded) && waited < 200) begin
      cfg_cycles(1);
      waited++;
    end
    check(rx_loaded && pcie_loaded, $sformatf("%s: copies not loaded", what));
  endtask

  // a copy changes only after a handshake, and only between transfers
  logic [8:0] rx_copy_last;
  always @(posedge clk_rx) begin
    rx_copy_last <= rx_copy;
    if (rx_rst_n && rx_loaded && rx_copy !== rx_copy_last && rx_copy_last !== 'x) begin
      check(u_rx_copy.update_ack, "clk_rx copy changed without a handshake");
    end
  end

  // values carried by each handshake, taken as its request rises
  logic [8:0]  rx_carried [$];
  logic [15:0] pcie_carried [$];
  logic        rx_request_last;
  logic        pcie_request_last;

  always @(negedge clk_cfg) begin
    rx_request_last <= rx_update_req;
    pcie_request_last <= pcie_update_req;
    if (rx_update_req === 1'b1 && rx_request_last !== 1'b1) begin
      rx_carried.push_back(rx_published);
    end
    if (pcie_update_req === 1'b1 && pcie_request_last !== 1'b1) begin
      pcie_carried.push_back(pcie_published);
    end
  end

  logic [8:0]  rx_before;
  logic [15:0] pcie_before;

  initial begin
    errors = 0;
    checks = 0;
    events_on = 1'b0;
    bench_start = 1'b1;
    for (int index = 0; index < 7; index++) begin
      base[index] = 0;
    end
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    csr_awaddr = '0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_araddr = '0;
    rx_between = 1'b1;
    pcie_between = 1'b1;
    rst_rx_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_pcie_n = 1'b0;

    // ports closed in reset
    cfg_cycles(6);
    bench_start = 1'b0;
    check(!csr_awready && !csr_wready && !csr_arready && !csr_bvalid && !csr_rvalid,
          "register interface open in reset");
    rst_rx_n = 1'b1;
    rst_pcie_n = 1'b1;

    // access in the first cycle after reset
    @(posedge clk_cfg);
    #10;
    rst_cfg_n = 1'b1;
    csr_write(EPOCH_TIME, 32'h0000_0030, 4'b0001);
    wait_loaded("power-up");
    expect_read(EPOCH_TIME, 32'h30, "first write after reset");
    cfg_cycles(20);
    check(rx_copy == {8'h30, 1'b0}, $sformatf("clk_rx copy 0x%03h after the first write", rx_copy));
    check(pcie_copy == 16'h1000, $sformatf("clk_pcie copy 0x%04h after reset", pcie_copy));
    expect_read(CTRL, 32'h0, "CTRL reset");
    expect_read(FLUSH_TIMEOUT, 32'h1000, "FLUSH_TIMEOUT reset");

    // strobes and ignored bits
    csr_write(EPOCH_TIME, 32'hFFFF_FF10, 4'b0000);
    expect_read(EPOCH_TIME, 32'h30, "EPOCH_TIME without strobe");
    csr_write(EPOCH_TIME, 32'hFFFF_FF10, 4'b1111);
    expect_read(EPOCH_TIME, 32'h10, "EPOCH_TIME upper bits");
    csr_write(FLUSH_TIMEOUT, 32'h0000_ABCD, 4'b0010);
    expect_read(FLUSH_TIMEOUT, 32'hAB00, "FLUSH_TIMEOUT upper byte");
    csr_write(FLUSH_TIMEOUT, 32'h0000_0012, 4'b0001);
    expect_read(FLUSH_TIMEOUT, 32'hAB12, "FLUSH_TIMEOUT lower byte");
    csr_write(12'h00C, 32'hFFFF_FFFF, 4'b1111);
    csr_write(12'h800, 32'hFFFF_FFFF, 4'b1111);
    expect_read(12'h00C, 32'h0, "unmapped 0x00C");
    expect_read(12'h800, 32'h0, "unmapped 0x800");
    expect_read(12'h7FC, 32'h0, "unmapped 0x7FC");
    csr_write(STATUS, 32'hFFFF_FFFF, 4'b1111);
    cfg_cycles(20);
    expect_read(STATUS, 32'h3, "STATUS idle");
    check(pcie_copy == 16'hAB12, $sformatf("clk_pcie copy 0x%04h", pcie_copy));

    // a change waits for a point between packets
    rx_between = 1'b0;
    rx_before = rx_copy;
    csr_write(CTRL, 32'h1, 4'b0001);
    cfg_cycles(60);
    check(rx_copy == rx_before, "clk_rx copy changed in mid-packet");
    expect_read(STATUS, 32'h7, "STATUS with an update in flight");
    rx_between = 1'b1;
    cfg_cycles(10);
    check(rx_copy == {8'h10, 1'b1}, $sformatf("clk_rx copy 0x%03h after CTRL", rx_copy));
    cfg_cycles(10);
    expect_read(STATUS, 32'h3, "STATUS after the update");

    // two writes while the first update waits
    pcie_between = 1'b0;
    csr_write(FLUSH_TIMEOUT, 32'h0000_0040, 4'b0011);
    csr_write(FLUSH_TIMEOUT, 32'h0000_0050, 4'b0011);
    cfg_cycles(10);
    pcie_between = 1'b1;
    cfg_cycles(30);
    check(pcie_copy == 16'h0050, $sformatf("clk_pcie copy 0x%04h after two writes", pcie_copy));

    // counters
    events_on = 1'b1;
    cfg_cycles(300);
    expect_counters("traffic");

    // clk_rx alone, in mid-traffic with a packet open
    events_on = 1'b1;
    cfg_cycles(50);
    wait (rx_packet_open);
    @(posedge clk_rx);
    #10;
    rst_rx_n = 1'b0;
    cfg_cycles(4);
    check(!rx_loaded, "clk_rx copy loaded in reset");
    rst_rx_n = 1'b1;
    wait_loaded("clk_rx reset");
    check(rx_copy == {8'h10, 1'b1}, $sformatf("clk_rx copy 0x%03h reloaded", rx_copy));
    cfg_cycles(100);
    expect_counters("clk_rx reset");

    // clk_pcie alone
    events_on = 1'b1;
    cfg_cycles(50);
    rst_pcie_n = 1'b0;
    cfg_cycles(5);
    rst_pcie_n = 1'b1;
    wait_loaded("clk_pcie reset");
    check(pcie_copy == 16'h0050, $sformatf("clk_pcie copy 0x%04h reloaded", pcie_copy));
    cfg_cycles(100);
    expect_counters("clk_pcie reset");

    // clk_cfg alone leaves the copies and clears the counters
    events_on = 1'b0;
    rx_before = rx_copy;
    pcie_before = pcie_copy;
    cfg_cycles(20);
    rst_cfg_n = 1'b0;
    cfg_cycles(5);
    for (int index = 0; index < 7; index++) begin
      base[index] = (index < 3) ? rx_expected[index] : pcie_expected[index - 3];
    end
    rst_cfg_n = 1'b1;
    check(rx_copy == rx_before && pcie_copy == pcie_before && rx_loaded && pcie_loaded,
          "a clk_cfg reset changed a copy");
    csr_write(EPOCH_TIME, 32'h0000_0020, 4'b0001);
    cfg_cycles(30);
    check(rx_copy == {8'h20, 1'b0}, $sformatf("clk_rx copy 0x%03h after clk_cfg reset", rx_copy));
    check(pcie_copy == pcie_before, "clk_pcie copy changed by an EPOCH_TIME write");
    expect_read(CTRL, 32'h0, "CTRL after clk_cfg reset");
    events_on = 1'b1;
    cfg_cycles(200);
    expect_counters("clk_cfg reset");

    // clk_rx reset while clk_cfg is in reset waits for it
    csr_write(CTRL, 32'h1, 4'b0001);
    cfg_cycles(30);
    rst_cfg_n = 1'b0;
    rst_rx_n = 1'b0;
    cfg_cycles(5);
    rst_rx_n = 1'b1;
    cfg_cycles(40);
    check(!rx_loaded, "clk_rx copy loaded while clk_cfg is in reset");
    rst_cfg_n = 1'b1;
    wait_loaded("clk_rx after clk_cfg");
    check(rx_copy == {8'h24, 1'b0}, $sformatf("clk_rx copy 0x%03h from the reset registers", rx_copy));

    // after a clk_cfg reset alone, a rewrite publishes the written values only
    csr_write(CTRL, 32'h1, 4'b0001);
    csr_write(FLUSH_TIMEOUT, 32'h0000_0060, 4'b0011);
    cfg_cycles(40);
    check(rx_copy == {8'h24, 1'b1} && pcie_copy == 16'h0060,
          $sformatf("copies 0x%03h and 0x%04h before the clk_cfg reset", rx_copy, pcie_copy));
    rst_cfg_n = 1'b0;
    cfg_cycles(8);
    rst_cfg_n = 1'b1;
    rx_between = 1'b0;
    pcie_between = 1'b0;
    rx_carried.delete();
    pcie_carried.delete();
    csr_write(CTRL, 32'h1, 4'b0001);
    csr_write(FLUSH_TIMEOUT, 32'h0000_0060, 4'b0011);
    cfg_cycles(40);
    rx_between = 1'b1;
    pcie_between = 1'b1;
    cfg_cycles(40);
    check(rx_carried.size() > 0 && pcie_carried.size() > 0, "no handshake after the rewrite");
    foreach (rx_carried[index]) begin
      check(rx_carried[index] == {8'h24, 1'b1},
            $sformatf("clk_rx handshake %0d after the rewrite carries 0x%03h", index, rx_carried[index]));
    end
    foreach (pcie_carried[index]) begin
      check(pcie_carried[index] == 16'h0060,
            $sformatf("clk_pcie handshake %0d after the rewrite carries 0x%04h", index, pcie_carried[index]));
    end
    check(rx_copy == {8'h24, 1'b1} && pcie_copy == 16'h0060,
          $sformatf("copies 0x%03h and 0x%04h after the rewrite", rx_copy, pcie_copy));

    if (errors == 0) begin
      $display("PASS: configuration, %0d checks", checks);
    end else begin
      $display("FAIL: configuration, %0d errors in %0d checks", errors, checks);
      $fatal(1, "configuration bench failed");
    end
    $finish;
  end

endmodule
