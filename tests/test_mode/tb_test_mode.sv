module tb_test_mode;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCIE_PERIOD = 1.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real SKEW = 0.1;
  localparam int SWEEP_LIMIT = 400;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] EPOCH_TIME = 12'h004;
  localparam logic [11:0] FLUSH_TIMEOUT = 12'h008;

  real rx_period = 0.833;
  logic clk_rx = 1'b0;
  logic clk_pcie = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_pcie_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic test_two_pulses = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic rx_seg_tready;
  logic rx_dreq_valid;
  logic [6:0] rx_dreq_queue;
  logic [2:0] rx_dreq_count;
  logic rx_desc_tready;

  logic pw_valid;
  logic pw_sop;
  logic pw_eop;
  logic [127:0] pw_hdr;
  logic [511:0] pw_data;
  logic [63:0] pw_be;
  logic fl_req_valid;
  logic [2:0] fl_req_gpu;
  logic [9:0] fl_req_tag;
  logic cr_valid;
  logic [63:0] cr_data;

  logic [575:0] rdc_s_data = '0;
  logic [575:0] rdc_n_data;

  logic csr_awvalid = 1'b0;
  logic csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic csr_wvalid = 1'b0;
  logic csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_bvalid;
  logic csr_bready = 1'b0;
  logic [1:0] csr_bresp;
  logic csr_arvalid = 1'b0;
  logic csr_arready;
  logic [11:0] csr_araddr = '0;
  logic csr_rvalid;
  logic csr_rready = 1'b0;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;

  // traffic inputs stay idle
  elbaite_rbs dut (
    .clk_rx          (clk_rx),
    .clk_pcie        (clk_pcie),
    .clk_cfg         (clk_cfg),
    .scan_clk        (scan_clk),
    .rst_rx_n        (rst_rx_n),
    .rst_pcie_n      (rst_pcie_n),
    .rst_cfg_n       (rst_cfg_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .test_two_pulses (test_two_pulses),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx_seg_tvalid   (1'b0),
    .rx_seg_tready   (rx_seg_tready),
    .rx_seg_tdata    ('0),
    .rx_seg_tkeep    ('0),
    .rx_seg_tqueue   ('0),
    .rx_seg_tsop     (1'b0),
    .rx_seg_teop     (1'b0),
    .rx_seg_tlen     ('0),
    .rx_dreq_valid   (rx_dreq_valid),
    .rx_dreq_ready   (1'b0),
    .rx_dreq_queue   (rx_dreq_queue),
    .rx_dreq_count   (rx_dreq_count),
    .rx_desc_tvalid  (1'b0),
    .rx_desc_tready  (rx_desc_tready),
    .rx_desc_tqueue  ('0),
    .rx_desc_tdata   ('0),
    .pw_valid        (pw_valid),
    .pw_ready        (1'b0),
    .pw_sop          (pw_sop),
    .pw_eop          (pw_eop),
    .pw_hdr          (pw_hdr),
    .pw_data         (pw_data),
    .pw_be           (pw_be),
    .pw_gpu_ready    ('1),
    .fl_req_valid    (fl_req_valid),
    .fl_req_ready    (1'b0),
    .fl_req_gpu      (fl_req_gpu),
    .fl_req_tag      (fl_req_tag),
    .fl_cpl_valid    (1'b0),
    .fl_cpl_tag      ('0),
    .fl_cpl_err      (1'b0),
    .cr_valid        (cr_valid),
    .cr_ready        (1'b0),
    .cr_data         (cr_data),
    .rdc_s_data      (rdc_s_data),
    .rdc_n_data      (rdc_n_data),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp)
  );

  // rules on the test pins where the constraints drop a check
  exception_checks u_exception_checks (
    .scan_clk,
    .test_mode,
    .scan_en,
    .test_two_pulses,
    .rst_rx_n,
    .rst_pcie_n,
    .rst_cfg_n,
    .scan_in
  );

  int failures = 0;
  int seed = 1;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      $error("%s", message);
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // functional clocks run throughout, as on a tester that gives at-speed capture pulses
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", rx_period));
    high = $floor(rx_period * 500.0) / 1000.0;
    forever begin
      clk_rx = 1'b1;
      clk_cfg = ~clk_cfg;
      #(high);
      clk_rx = 1'b0;
      #(rx_period - high);
    end
  end

  initial begin
    #(0.37);
    forever begin
      clk_pcie = 1'b1;
      #(PCIE_PERIOD / 2.0);
      clk_pcie = 1'b0;
      #(PCIE_PERIOD / 2.0);
    end
  end

  // edges seen by the two fast domains, from shift pulses and capture pulses
  int rx_edges = 0;
  int pcie_edges = 0;
  logic [575:0] south_expected = '0;
  logic [575:0] north_expected = '0;

  function automatic void pcie_edge_taken();
    north_expected = south_expected;
    south_expected = rst_pcie_n ? rdc_s_data : '0;
    if (!rst_pcie_n)
      north_expected = '0;
    pcie_edges++;
  endfunction

  function automatic void check_passthrough(string step);
    if (pcie_edges >= 2 && rdc_n_data !== north_expected)
      fail($sformatf("%s: rdc_n_data is not the bus of two clk_pcie pulses before", step));
  endfunction

  function automatic logic [575:0] wide_random();
    logic [575:0] value;
    for (int i = 0; i < 18; i++)
      value[32 * i +: 32] = $urandom();
    return value;
  endfunction

  // inputs change in the middle of the low phase of scan_clk
  task automatic scan_pulse();
    bit shift = test_mode && scan_en;
    #(SCAN_PERIOD / 4.0);
    scan_clk = 1'b1;
    if (shift) begin
      rx_edges++;
      pcie_edge_taken();
    end
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 4.0);
  endtask

  task automatic shift(int count);
    scan_en = 1'b1;
    repeat (count) begin
      rdc_s_data = wide_random();
      scan_pulse();
      check_passthrough("shift");
    end
  endtask

  // scan_en falls, the next scan_clk edge starts the capture, and the pulses
  // follow within a few clk_rx and clk_pcie cycles. Further scan_clk edges
  // with scan_en low clock clk_cfg alone.
  task automatic capture(int pulses, int more_edges = 0);
    test_two_pulses = (pulses == 2);
    rdc_s_data = wide_random();
    scan_en = 1'b0;
    scan_pulse();
    #(SCAN_PERIOD);
    rx_edges += pulses;
    repeat (pulses)
      pcie_edge_taken();
    check_passthrough($sformatf("capture of %0d", pulses));
    repeat (more_edges) begin
      rdc_s_data = wide_random();
      scan_pulse();
      check_passthrough("scan_clk edge after a capture");
    end
  endtask

  // AXI4-Lite on scan_clk
  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    bit address_pending = 1;
    bit data_pending = 1;
    int waited = 0;
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hf;
    csr_bready = 1'b1;
    while (address_pending || data_pending) begin
      bit address_ready = csr_awready === 1'b1;
      bit data_ready = csr_wready === 1'b1;
      scan_pulse();
      if (address_ready) begin
        address_pending = 0;
        csr_awvalid = 1'b0;
      end
      if (data_ready) begin
        data_pending = 0;
        csr_wvalid = 1'b0;
      end
      if (++waited > 20) begin
        fail($sformatf("write to 0x%03h not accepted on scan_clk", address));
        return;
      end
    end
    waited = 0;
    forever begin
      bit response = csr_bvalid === 1'b1;
      scan_pulse();
      if (response)
        break;
      if (++waited > 20) begin
        fail($sformatf("write to 0x%03h got no response on scan_clk", address));
        break;
      end
    end
    csr_bready = 1'b0;
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected);
    int waited = 0;
    csr_arvalid = 1'b1;
    csr_araddr = address;
    forever begin
      bit ready = csr_arready === 1'b1;
      scan_pulse();
      if (ready)
        break;
      if (++waited > 20) begin
        fail($sformatf("read of 0x%03h not accepted on scan_clk", address));
        return;
      end
    end
    csr_arvalid = 1'b0;
    csr_rready = 1'b1;
    waited = 0;
    forever begin
      bit response = csr_rvalid === 1'b1;
      logic [31:0] value = csr_rdata;
      scan_pulse();
      if (response) begin
        if (value !== expected)
          fail($sformatf("register 0x%03h reads 0x%08h on scan_clk, expected 0x%08h", address, value, expected));
        break;
      end
      if (++waited > 20) begin
        fail($sformatf("read of 0x%03h got no response on scan_clk", address));
        break;
      end
    end
    csr_rready = 1'b0;
  endtask

  // the clk_rx side leaves its sweep a fixed number of edges after reset
  task automatic reset_rx();
    rst_rx_n = 1'b0;
    shift(3);
    rst_rx_n = 1'b1;
    rx_edges = 0;
  endtask

  function automatic void expect_desc_ready(bit expected, string step);
    if (rx_desc_tready !== expected)
      fail($sformatf("%s: rx_desc_tready is %b after %0d clk_rx edges since reset", step, rx_desc_tready, rx_edges));
  endfunction

  // watchdog
  initial begin
    #(200000.0);
    fail("run still going after 200 us");
    $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  initial begin
    int sweep_edges = 0;
    logic [31:0] held_rdata;
    logic held_arready;
    logic held_rvalid;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test mode, seed %0d", seed));

    // every domain in reset while scan_clk shifts
    shift(4);
    rst_rx_n = 1'b1;
    rst_pcie_n = 1'b1;
    rst_cfg_n = 1'b1;
    shift(4);

    // pass-through, one and two pulses per capture
    capture(1);
    shift(1);
    capture(2);
    shift(2);
    capture(1, 2);
    shift(1);
    capture(2, 1);
    shift(1);

    // length of the clk_rx sweep in shift pulses
    reset_rx();
    while (rx_desc_tready !== 1'b1 && sweep_edges < SWEEP_LIMIT) begin
      shift(1);
      sweep_edges++;
    end
    if (sweep_edges >= SWEEP_LIMIT)
      fail("rx_desc_tready never rose while shifting");
    note($sformatf("rx_desc_tready rises %0d clk_rx edges after reset", sweep_edges));

    // a one-pulse capture brings the sweep to one edge short of its end
    reset_rx();
    shift(sweep_edges - 2);
    expect_desc_ready(0, "shift");
    capture(1);
    expect_desc_ready(0, "capture of 1");
    shift(1);
    expect_desc_ready(1, "shift after a capture of 1");

    // a two-pulse capture ends it
    reset_rx();
    shift(sweep_edges - 2);
    expect_desc_ready(0, "shift");
    capture(2);
    expect_desc_ready(1, "capture of 2");
    shift(1);

    // the clk_cfg domain runs on scan_clk in capture as in shift, and ignores clk_cfg
    scan_en = 1'b0;
    csr_write(EPOCH_TIME, 32'h5a);
    csr_expect(EPOCH_TIME, 32'h5a);
    csr_write(CTRL, 32'h1);
    csr_expect(CTRL, 32'h1);
    csr_expect(FLUSH_TIMEOUT, 32'h1000);

    // with scan_clk stopped and clk_cfg running, a read waits on the port until scan_clk runs again
    csr_arvalid = 1'b1;
    csr_araddr = EPOCH_TIME;
    csr_rready = 1'b1;
    held_arready = csr_arready;
    held_rvalid = csr_rvalid;
    held_rdata = csr_rdata;
    repeat (40) begin
      @(posedge clk_cfg);
      #(SKEW);
      if (csr_arready !== held_arready || csr_rvalid !== held_rvalid || csr_rdata !== held_rdata) begin
        fail("the AXI4-Lite port moved with clk_cfg while scan_clk was stopped");
        break;
      end
    end
    csr_expect(EPOCH_TIME, 32'h5a);
    shift(1);
    capture(1);

    note($sformatf("%0d clk_pcie edges in test mode", pcie_edges));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
