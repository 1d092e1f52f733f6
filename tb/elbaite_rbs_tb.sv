module elbaite_rbs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rbs_model_pkg::*;
  import rbs_bench_pkg::*;

  localparam real PCIE_PERIOD = 1.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real SKEW = 0.1;
  localparam int DESCRIPTOR_GUARD = 24;
  localparam int FLUSH_RAISE_WINDOW = 8;
  localparam int GPU_READY_WINDOW = 6;
  localparam int RELEASE_WINDOW = 6;
  localparam int RESET_CYCLES = 8;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] EPOCH_TIME = 12'h004;
  localparam logic [11:0] FLUSH_TIMEOUT = 12'h008;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] PACKETS = 12'h100;
  localparam logic [11:0] TRUNCATED = 12'h104;
  localparam logic [11:0] DROPPED = 12'h108;
  localparam logic [11:0] FLUSH_ERRORS = 12'h10c;
  localparam logic [11:0] FLUSH_TIMEOUTS = 12'h110;
  localparam logic [11:0] UNEXPECTED = 12'h114;
  localparam logic [11:0] RECORDS = 12'h118;

  // ports
  real rx_period = 0.833;
  logic clk_rx = 1'b0;
  logic clk_pcie = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_pcie_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_two_pulses = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic rx_seg_tvalid = 1'b0;
  logic rx_seg_tready;
  logic [511:0] rx_seg_tdata = '0;
  logic [63:0] rx_seg_tkeep = '0;
  logic [6:0] rx_seg_tqueue = '0;
  logic rx_seg_tsop = 1'b0;
  logic rx_seg_teop = 1'b0;
  logic [13:0] rx_seg_tlen = '0;

  logic rx_dreq_valid;
  logic rx_dreq_ready = 1'b0;
  logic [6:0] rx_dreq_queue;
  logic [2:0] rx_dreq_count;
  logic rx_desc_tvalid = 1'b0;
  logic rx_desc_tready;
  logic [6:0] rx_desc_tqueue = '0;
  logic [127:0] rx_desc_tdata = '0;

  logic pw_valid;
  logic pw_ready = 1'b0;
  logic pw_sop;
  logic pw_eop;
  logic [127:0] pw_hdr;
  logic [511:0] pw_data;
  logic [63:0] pw_be;
  logic [7:0] pw_gpu_ready = '1;

  logic fl_req_valid;
  logic fl_req_ready = 1'b0;
  logic [2:0] fl_req_gpu;
  logic [9:0] fl_req_tag;
  logic fl_cpl_valid = 1'b0;
  logic [9:0] fl_cpl_tag = '0;
  logic fl_cpl_err = 1'b0;

  logic cr_valid;
  logic cr_ready = 1'b0;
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

  elbaite_rbs dut (
    .clk_rx(clk_rx),
    .clk_pcie(clk_pcie),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_rx_n(rst_rx_n),
    .rst_pcie_n(rst_pcie_n),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_two_pulses(test_two_pulses),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_seg_tvalid(rx_seg_tvalid),
    .rx_seg_tready(rx_seg_tready),
    .rx_seg_tdata(rx_seg_tdata),
    .rx_seg_tkeep(rx_seg_tkeep),
    .rx_seg_tqueue(rx_seg_tqueue),
    .rx_seg_tsop(rx_seg_tsop),
    .rx_seg_teop(rx_seg_teop),
    .rx_seg_tlen(rx_seg_tlen),
    .rx_dreq_valid(rx_dreq_valid),
    .rx_dreq_ready(rx_dreq_ready),
    .rx_dreq_queue(rx_dreq_queue),
    .rx_dreq_count(rx_dreq_count),
    .rx_desc_tvalid(rx_desc_tvalid),
    .rx_desc_tready(rx_desc_tready),
    .rx_desc_tqueue(rx_desc_tqueue),
    .rx_desc_tdata(rx_desc_tdata),
    .pw_valid(pw_valid),
    .pw_ready(pw_ready),
    .pw_sop(pw_sop),
    .pw_eop(pw_eop),
    .pw_hdr(pw_hdr),
    .pw_data(pw_data),
    .pw_be(pw_be),
    .pw_gpu_ready(pw_gpu_ready),
    .fl_req_valid(fl_req_valid),
    .fl_req_ready(fl_req_ready),
    .fl_req_gpu(fl_req_gpu),
    .fl_req_tag(fl_req_tag),
    .fl_cpl_valid(fl_cpl_valid),
    .fl_cpl_tag(fl_cpl_tag),
    .fl_cpl_err(fl_cpl_err),
    .cr_valid(cr_valid),
    .cr_ready(cr_ready),
    .cr_data(cr_data),
    .rdc_s_data(rdc_s_data),
    .rdc_n_data(rdc_n_data),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp)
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

  // bench state
  string test = "workload";
  int seed = 1;
  rbs_random rng;
  rbs_model model;

  event rx_tick_event;
  event pcie_tick_event;
  event cfg_tick_event;
  event flush_request_event;
  longint rx_cycle = 0;
  longint pcie_cycle = 0;
  longint cfg_cycle = 0;
  realtime rx_edge = 0.0;
  realtime pcie_edge = 0.0;
  realtime cfg_edge = 0.0;
  int rx_reset_edges = 0;
  int pcie_reset_edges = 0;
  int cfg_reset_edges = 0;
  int pcie_release_edges = 1000;
  bit rx_reset_acted = 0;
  bit pcie_reset_acted = 0;
  bit cfg_reset_acted = 0;
  // the reset held from time zero has no falling edge, so it acts only through the synchronizer's first edge
  int reset_grace = 3;
  longint rx_release_cycle = -1;
  longint pcie_release_cycle = -1;
  longint progress = 0;

  // segment source
  rbs_stimulus send_queue[$];
  rbs_stimulus sending;
  int send_segment = 0;
  int idle_cycles = 0;
  bit seg_ready_sampled = 0;
  longint busy_until[QUEUES];
  longint last_descriptor_cycle[QUEUES];
  bit queue_blocked[QUEUES];
  longint packets_sent = 0;
  longint segments_sent = 0;
  longint bytes_sent = 0;
  realtime sop_times[$];
  realtime eop_edge = 0.0;
  realtime ready_fell_edge = 0.0;
  int stall_run = 0;
  int stall_longest = 0;

  bit generator_on = 0;
  bit generator_needs_room = 1;
  int generator_queue_low = 0;
  int generator_queue_high = QUEUES - 1;
  int generator_length_mode = 0;
  int generator_length = 1500;
  int generator_gap_low = 0;
  int generator_gap_high = 0;
  int generator_idle_percent = 0;

  // descriptor supplier
  rbs_supply supply[$];
  rbs_buffer_plan buffer_plans[QUEUES][$];
  int queue_gpu[QUEUES];
  int supply_budget[QUEUES];
  bit supply_in_packet[QUEUES];
  bit desc_ready_sampled = 0;
  bit rx_swept = 0;
  int desc_low_run = 0;
  bit desc_injected = 0;
  int inject_queue = -1;
  bit supply_frozen = 0;
  bit supply_wait_pcie = 0;
  bit supply_fast_after_reset = 0;
  int supply_latency_low = 60;
  int supply_latency_high = 300;
  int buffer_length_low = 4096;
  int buffer_length_high = 16384;
  int page_offset_percent = 50;
  bit [7:0] buffer_gpu_mask = '1;
  longint next_address[GPUS];
  int buffer_id_next = 0;
  int dreq_ready_percent = 100;
  int dreq_hold_queue = -1;
  bit dreq_valid_sampled = 0;
  logic [6:0] dreq_queue_sampled = '0;
  logic [2:0] dreq_count_sampled = '0;
  longint descriptors_supplied = 0;

  // pcie side
  int pw_ready_percent = 100;
  int fl_ready_percent = 100;
  int cr_ready_percent = 100;
  realtime gpu_pause_until[GPUS];
  int gpu_pause_percent = 0;
  int gpu_low_run[GPUS];
  real round_trip_ns = 400.0;
  int flush_error_permille = 0;
  int round_trip_jitter_ns = 0;
  rbs_completion schedule[$];
  rbs_flush_plan flush_plans[$];
  bit strict_flush_check = 0;
  bit completions_held = 0;
  bit flush_quiet = 0;
  realtime flush_quiet_from = 0.0;
  bit pw_valid_sampled = 0;
  bit pw_sop_sampled = 0;
  bit pw_eop_sampled = 0;
  logic [127:0] pw_hdr_sampled = '0;
  logic [511:0] pw_data_sampled = '0;
  logic [63:0] pw_be_sampled = '0;
  bit fl_valid_sampled = 0;
  logic [2:0] fl_gpu_sampled = '0;
  logic [9:0] fl_tag_sampled = '0;
  bit cr_valid_sampled = 0;
  logic [63:0] cr_data_sampled = '0;
  rbs_write building;
  int beat_index = 0;
  int beats_expected = 0;
  bit write_presented = 0;
  int presented_gpu = 0;
  longint presented_cycle = 0;
  longint ended_cycle = 0;
  longint ended_present_cycle = 0;
  realtime presented_time = 0.0;
  realtime fl_raise_time = 0.0;
  int fl_idle_run = 0;
  realtime cr_present_time = 0.0;
  logic [575:0] rdc_previous = '0;
  logic [575:0] rdc_older = '0;
  longint beats_seen = 0;
  int cr_clear_changes = 0;
  int pw_clear_changes = 0;
  longint flush_requests = 0;
  int last_flush_tag = 0;
  realtime last_flush_time = 0.0;
  int outstanding_entries = 0;

  // configuration side
  bit csr_busy = 0;

  // capture mode
  bit scan_clk_held = 0;
  bit rdc_held = 0;

  // clocks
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
    int phase_ps;
    void'($value$plusargs("seed=%d", seed));
    phase_ps = int'((longint'(seed) * 7919 + 311) % 1000);
    #(phase_ps / 1000.0);
    forever begin
      clk_pcie = 1'b1;
      #(PCIE_PERIOD / 2.0);
      clk_pcie = 1'b0;
      #(PCIE_PERIOD / 2.0);
    end
  end

  initial
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (!scan_clk_held || scan_clk)
        scan_clk = ~scan_clk;
    end

  // clock ticks: every port is driven and sampled SKEW after the rising edge
  initial
    forever begin
      @(posedge clk_rx);
      rx_edge = $realtime;
      rx_cycle++;
      #(SKEW);
      rx_tick();
      ->rx_tick_event;
    end

  initial
    forever begin
      @(posedge clk_pcie);
      pcie_edge = $realtime;
      pcie_cycle++;
      #(SKEW);
      pcie_tick();
      ->pcie_tick_event;
    end

  initial
    forever begin
      @(posedge clk_cfg);
      cfg_edge = $realtime;
      cfg_cycle++;
      #(SKEW);
      cfg_tick();
      ->cfg_tick_event;
    end

  // clk_rx side

  function automatic bit queue_may_start(int queue);
    if (queue_blocked[queue] || model.queues[queue].uncertain || model.queues[queue].trial != null)
      return 0;
    if (rx_desc_tvalid && rx_desc_tqueue == queue)
      return 0;
    return rx_cycle - last_descriptor_cycle[queue] >= DESCRIPTOR_GUARD;
  endfunction

  function automatic bit supply_allowed(int queue);
    if (supply_budget[queue] == 0)
      return 0;
    if (supply_in_packet[queue])
      return 1;
    if (sending != null)
      if (sending.queue == queue)
        return 0;
    if (send_queue.size() > 0 && send_queue[0].queue == queue)
      return 0;
    return rx_cycle >= busy_until[queue];
  endfunction

  function automatic int pick_length();
    int choice = 0;
    case (generator_length_mode)
      1: begin
        choice = rng.below(100);
        if (choice < 40)
          return 1500;
        if (choice < 70)
          return rng.range(1, 256);
        if (choice < 90)
          return rng.range(257, 3000);
        return rng.range(3001, 9600);
      end
      2: return rng.chance(50) ? 1500 : rng.range(60, 1499);
      default: return generator_length;
    endcase
  endfunction

  function automatic void generate_packet();
    rbs_stimulus stimulus;
    int length = pick_length();
    int queue = -1;
    for (int attempt = 0; attempt < 48; attempt++) begin
      int candidate = rng.range(generator_queue_low, generator_queue_high);
      if (!queue_may_start(candidate))
        continue;
      if (generator_needs_room && model.queues[candidate].room() < length)
        continue;
      queue = candidate;
      break;
    end
    if (queue < 0)
      return;
    stimulus = new;
    stimulus.queue = queue;
    stimulus.length = length;
    stimulus.gap = rng.range(generator_gap_low, generator_gap_high);
    stimulus.idle_percent = generator_idle_percent;
    stimulus.fill(rng);
    send_queue.push_back(stimulus);
  endfunction

  function automatic void present_segment();
    int start = 64 * send_segment;
    int count = sending.length - start;
    logic [511:0] data = rng.wide();
    if (count > 64)
      count = 64;
    for (int k = 0; k < count; k++)
      data[8 * k +: 8] = sending.data[start + k];
    rx_seg_tdata = data;
    rx_seg_tkeep = (count == 64) ? '1 : ((64'd1 << count) - 64'd1);
    rx_seg_tqueue = 7'(sending.queue);
    rx_seg_tsop = send_segment == 0;
    rx_seg_teop = start + count == sending.length;
    rx_seg_tlen = (send_segment == 0) ? 14'(sending.length) : 14'(rng.next());
    rx_seg_tvalid = 1'b1;
  endfunction

  function automatic void segment_transferred();
    int count = 0;
    while (count < 64 && rx_seg_tkeep[count])
      count++;
    model.segment(int'(rx_seg_tqueue), rx_seg_tdata, rx_seg_tkeep, rx_seg_tsop, rx_seg_teop, int'(rx_seg_tlen),
                  sending.expectation, rx_edge);
    progress++;
    segments_sent++;
    bytes_sent += count;
    if (rx_seg_tsop)
      sop_times.push_back(rx_edge);
    send_segment++;
    if (rx_seg_teop) begin
      eop_edge = rx_edge;
      busy_until[sending.queue] = rx_cycle + DESCRIPTOR_GUARD;
      sending = null;
      packets_sent++;
    end
  endfunction

  function automatic bit pause_in_packet();
    if (sending == null)
      return 1;
    return sending.idle_percent > 0 && send_segment > 0 && rng.chance(sending.idle_percent);
  endfunction

  function automatic void drive_segments(bit transferred);
    if (!rst_rx_n) begin
      rx_seg_tvalid = 1'b0;
      sending = null;
      return;
    end
    if (rx_seg_tvalid && !transferred)
      return;
    if (sending == null) begin
      idle_cycles++;
      if (send_queue.size() == 0 && generator_on)
        generate_packet();
      if (send_queue.size() > 0 && idle_cycles > send_queue[0].gap && queue_may_start(send_queue[0].queue)) begin
        sending = send_queue.pop_front();
        send_segment = 0;
        idle_cycles = 0;
      end
    end
    if (sending == null || pause_in_packet()) begin
      rx_seg_tvalid = 1'b0;
      rx_seg_tsop = 1'b0;
      rx_seg_teop = 1'b0;
      return;
    end
    present_segment();
  endfunction

  function automatic logic [127:0] make_descriptor(int queue);
    rbs_buffer_plan plan;
    int gpu = 0;
    int length = 0;
    longint page_offset = -1;
    longint address = 0;
    logic [127:0] data = '0;
    if (buffer_plans[queue].size() > 0) begin
      plan = buffer_plans[queue].pop_front();
      gpu = plan.gpu;
      length = plan.length;
      page_offset = plan.page_offset;
    end else begin
      if (queue_gpu[queue] >= 0) begin
        gpu = queue_gpu[queue];
      end else begin
        do
          gpu = rng.below(GPUS);
        while (!buffer_gpu_mask[gpu]);
      end
      length = 64 * rng.range(buffer_length_low / 64, buffer_length_high / 64);
      if (rng.chance(page_offset_percent))
        page_offset = 64 * rng.below(64);
    end
    address = next_address[gpu];
    if (page_offset >= 0)
      address = ((address + PAGE_BYTES - 1) / PAGE_BYTES) * PAGE_BYTES + page_offset;
    next_address[gpu] = address + length + 64 * rng.range(0, 8);
    data = {rng.next(), rng.next()};
    data[47:6] = address[47:6];
    data[62:54] = 9'(length >> 6);
    data[65:63] = 3'(gpu);
    data[81:66] = 16'(buffer_id_next);
    buffer_id_next++;
    return data;
  endfunction

  function automatic void drive_descriptors(bit transferred);
    int start = 0;
    if (!rst_rx_n) begin
      rx_desc_tvalid = 1'b0;
      supply.delete();
      return;
    end
    if (rx_desc_tvalid && !transferred)
      return;
    rx_desc_tvalid = 1'b0;
    desc_injected = 1'b0;
    if (supply_frozen || (supply_wait_pcie && !rst_pcie_n))
      return;
    if (inject_queue >= 0) begin
      rx_desc_tvalid = 1'b1;
      rx_desc_tqueue = 7'(inject_queue);
      rx_desc_tdata = make_descriptor(inject_queue);
      desc_injected = 1'b1;
      inject_queue = -1;
      return;
    end
    if (supply.size() == 0)
      return;
    start = rng.below(supply.size());
    for (int i = 0; i < supply.size(); i++) begin
      int index = (start + i) % supply.size();
      rbs_supply item = supply[index];
      if (item.ready_cycle > rx_cycle || !supply_allowed(item.queue))
        continue;
      rx_desc_tvalid = 1'b1;
      rx_desc_tqueue = 7'(item.queue);
      rx_desc_tdata = make_descriptor(item.queue);
      if (supply_budget[item.queue] > 0)
        supply_budget[item.queue]--;
      supply.delete(index);
      break;
    end
  endfunction

  function automatic void descriptor_transferred();
    bit accepted = model.descriptor(int'(rx_desc_tqueue), rx_desc_tdata, rx_edge);
    if (!accepted && !desc_injected)
      fail($sformatf("bench: descriptor for queue %0d supplied without a request", rx_desc_tqueue));
    if (accepted && desc_injected)
      fail($sformatf("bench: injected descriptor for queue %0d met an outstanding request", rx_desc_tqueue));
    last_descriptor_cycle[rx_desc_tqueue] = rx_cycle;
    if (supply_in_packet[rx_desc_tqueue])
      note($sformatf("descriptor for queue %0d supplied at segment %0d of its packet", rx_desc_tqueue, send_segment));
    supply_in_packet[rx_desc_tqueue] = 0;
    descriptors_supplied++;
  endfunction

  function automatic void request_transferred(int queue, int count);
    model.request(queue, count, rx_edge);
    for (int i = 0; i < count; i++) begin
      rbs_supply item = new;
      item.queue = queue;
      item.ready_cycle = rx_cycle + rng.range(supply_latency_low, supply_latency_high);
      if (supply_fast_after_reset) begin
        item.ready_cycle = rx_cycle;
        supply_fast_after_reset = 0;
      end
      supply.push_back(item);
    end
  endfunction

  function automatic void rx_tick();
    bit seg_transferred = 0;
    bit desc_transferred = 0;
    if (!rst_rx_n)
      rx_reset_edges++;
    else
      rx_reset_edges = 0;
    if (rx_reset_edges >= reset_grace)
      rx_reset_acted = 1;

    // transfers at this edge
    seg_transferred = rx_seg_tvalid && seg_ready_sampled;
    desc_transferred = rx_desc_tvalid && desc_ready_sampled;
    if (seg_transferred)
      segment_transferred();
    if (desc_transferred)
      descriptor_transferred();
    if (dreq_valid_sampled && rx_dreq_ready)
      request_transferred(int'(dreq_queue_sampled), int'(dreq_count_sampled));
    else if (dreq_valid_sampled && rx_reset_edges == 0
             && (rx_dreq_valid !== 1'b1 || rx_dreq_queue !== dreq_queue_sampled || rx_dreq_count !== dreq_count_sampled))
      fail("rx_dreq_valid or its request changed before the transfer");

    if (rx_release_cycle == rx_cycle) begin
      rst_rx_n = 1'b1;
      rx_release_cycle = -1;
    end

    // outputs after this edge
    if (seg_ready_sampled && rx_seg_tready !== 1'b1)
      ready_fell_edge = rx_edge;
    seg_ready_sampled = rx_seg_tready === 1'b1;
    desc_ready_sampled = rx_desc_tready === 1'b1;
    dreq_valid_sampled = rx_dreq_valid === 1'b1;
    dreq_queue_sampled = rx_dreq_queue;
    dreq_count_sampled = rx_dreq_count;
    if (rx_reset_acted) begin
      if ($isunknown({rx_seg_tready, rx_desc_tready, rx_dreq_valid}))
        fail("clk_rx control output unknown after reset");
      if (rx_dreq_valid === 1'b1 && $isunknown({rx_dreq_queue, rx_dreq_count}))
        fail("refill request unknown while rx_dreq_valid is high");
    end
    if (!test_mode && rx_reset_edges >= reset_grace && (seg_ready_sampled || desc_ready_sampled || dreq_valid_sampled))
      fail("a clk_rx port offers a transfer while rst_rx_n is asserted");
    if (seg_ready_sampled) begin
      rx_swept = 1;
      flush_quiet = 0;
      cr_clear_changes = 0;
      pw_clear_changes = 0;
    end
    if (!rst_rx_n)
      rx_swept = 0;
    desc_low_run = (rx_swept && !desc_ready_sampled) ? desc_low_run + 1 : 0;
    if (desc_low_run == 8)
      fail("rx_desc_tready low for 8 cycles outside reset");
    if (rx_seg_tvalid && !seg_ready_sampled && !seg_transferred) begin
      stall_run++;
      if (stall_run > stall_longest)
        stall_longest = stall_run;
    end else if (seg_ready_sampled) begin
      stall_run = 0;
    end

    drive_segments(seg_transferred);
    drive_descriptors(desc_transferred);
    rx_dreq_ready = rst_rx_n && rng.chance(dreq_ready_percent);
    if (dreq_hold_queue >= 0 && rx_dreq_valid === 1'b1 && rx_dreq_queue === 7'(dreq_hold_queue))
      rx_dreq_ready = 1'b0;
  endfunction

  // clk_pcie side

  function automatic logic [63:0] beat_enables(longint address, int length, int index);
    int first = (index == 0) ? int'(address % 64) : 0;
    int stop = int'(address % 64) + length - 64 * index;
    logic [63:0] mask = '0;
    if (stop > 64)
      stop = 64;
    for (int k = first; k < stop; k++)
      mask[k] = 1'b1;
    return mask;
  endfunction

  function automatic void beat_transferred();
    longint address = 0;
    progress++;
    beats_seen++;
    if (pw_sop_sampled) begin
      if (building != null)
        fail("pw_sop inside a write");
      building = new;
      building.address = longint'(pw_hdr_sampled[47:0]);
      building.length = int'(pw_hdr_sampled[56:48]);
      building.gpu = int'(pw_hdr_sampled[59:57]);
      building.queue = int'(pw_hdr_sampled[66:60]);
      building.last = pw_hdr_sampled[67];
      building.present_time = presented_time;
      building.sop_time = pcie_edge;
      if (pw_hdr_sampled[127:68] != '0)
        fail($sformatf("write header reserved bits are 0x%0h", pw_hdr_sampled[127:68]));
      if (building.length < 1 || building.length > 256) begin
        fail($sformatf("write header length %0d", building.length));
        building.length = 256;
      end
      building.data = new[building.length];
      beat_index = 0;
      beats_expected = (int'(building.address % 64) + building.length + 63) / 64;
    end else if (building == null) begin
      fail("pw beat outside a write");
      return;
    end
    if (beat_index >= beats_expected) begin
      fail($sformatf("write at 0x%0h has more than its %0d beats", building.address, beats_expected));
      building = null;
      write_presented = 0;
      return;
    end
    if (pw_be_sampled !== beat_enables(building.address, building.length, beat_index))
      fail($sformatf("write at 0x%0h, %0d bytes: beat %0d has byte enables 0x%016h, expected 0x%016h", building.address,
                     building.length, beat_index, pw_be_sampled, beat_enables(building.address, building.length, beat_index)));
    address = (building.address & ~longint'(63)) + 64 * beat_index;
    for (int k = 0; k < 64; k++) begin
      longint offset = address + k - building.address;
      if (offset >= 0 && offset < building.length)
        building.data[offset] = pw_data_sampled[8 * k +: 8];
    end
    beat_index++;
    if (pw_eop_sampled != (beat_index == beats_expected))
      fail($sformatf("write at 0x%0h, %0d bytes: pw_eop on beat %0d of %0d", building.address, building.length,
                     beat_index, beats_expected));
    if (pw_eop_sampled) begin
      ended_cycle = pcie_cycle;
      ended_present_cycle = presented_cycle;
      building.beats = beat_index;
      building.eop_time = pcie_edge;
      model.write_seen(building);
      building = null;
      write_presented = 0;
    end
  endfunction

  function automatic void flush_transferred();
    rbs_completion completion;
    int gpu = int'(fl_gpu_sampled);
    int tag = int'(fl_tag_sampled);
    progress++;
    flush_requests++;
    model.flush_requested(gpu, tag, fl_raise_time, pcie_edge);
    completion = new;
    completion.tag = tag;
    completion.due = pcie_edge + round_trip_ns + rng.range(0, round_trip_jitter_ns);
    completion.error = rng.below(1000) < flush_error_permille;
    completion.held = completions_held;
    foreach (flush_plans[i])
      if (flush_plans[i].gpu < 0 || flush_plans[i].gpu == gpu) begin
        rbs_flush_plan plan = flush_plans[i];
        flush_plans.delete(i);
        if (plan.error)
          completion.error = 1'b1;
        if (plan.delay >= 0.0)
          completion.due = pcie_edge + plan.delay;
        if (plan.late)
          completion.held = 1'b1;
        if (plan.lose)
          completion = null;
        break;
      end
    if (completion != null)
      schedule.push_back(completion);
    last_flush_tag = tag;
    last_flush_time = pcie_edge;
    ->flush_request_event;
  endfunction

  function automatic void flush_raised();
    int gpu = int'(fl_req_gpu);
    fl_raise_time = pcie_edge;
    if (write_presented && presented_gpu == gpu && fl_idle_run >= FLUSH_RAISE_WINDOW
        && pcie_cycle - presented_cycle >= FLUSH_RAISE_WINDOW)
      fail($sformatf("flush read for GPU %0d raised while the write to it presented at %0.3f ns has not ended",
                     gpu, presented_time));
    if (flush_quiet && $realtime > flush_quiet_from)
      fail($sformatf("flush read for GPU %0d raised after rst_rx_n, before the clk_rx side came back", gpu));
    if (strict_flush_check && model.write_due(gpu))
      fail($sformatf("flush read for GPU %0d raised before every write of the data received for it", gpu));
  endfunction

  function automatic void pcie_tick();
    bit beat_done = 0;
    bit flush_done = 0;
    bit record_done = 0;
    bit new_beat = 0;
    if (!rst_pcie_n) begin
      pcie_reset_edges++;
      pcie_release_edges = 0;
    end else begin
      pcie_reset_edges = 0;
      pcie_release_edges++;
    end
    if (pcie_reset_edges >= reset_grace)
      pcie_reset_acted = 1;
    for (int g = 0; g < GPUS; g++)
      gpu_low_run[g] = pw_gpu_ready[g] ? 0 : gpu_low_run[g] + 1;

    // transfers at this edge
    beat_done = pw_valid_sampled && pw_ready;
    flush_done = fl_valid_sampled && fl_req_ready;
    record_done = cr_valid_sampled && cr_ready;
    if (beat_done)
      beat_transferred();
    if (flush_done)
      flush_transferred();
    if (fl_cpl_valid) begin
      void'(model.flush_completed(int'(fl_cpl_tag), fl_cpl_err, pcie_edge));
      progress++;
    end
    if (record_done) begin
      model.record_seen(cr_data_sampled, cr_present_time, pcie_edge);
      progress++;
    end
    if (pcie_reset_edges == 0) begin
      if (pw_valid_sampled && !beat_done && (pw_valid !== 1'b1 || pw_sop !== pw_sop_sampled || pw_eop !== pw_eop_sampled
          || pw_data !== pw_data_sampled || pw_be !== pw_be_sampled || (pw_sop_sampled && pw_hdr !== pw_hdr_sampled)))
        fail("pw beat changed before its transfer");
      if (fl_valid_sampled && !flush_done && (fl_req_valid !== 1'b1 || fl_req_gpu !== fl_gpu_sampled || fl_req_tag !== fl_tag_sampled))
        fail("flush request changed before its transfer");
      if (cr_valid_sampled && !record_done && (cr_valid !== 1'b1 || cr_data !== cr_data_sampled))
        fail("completion record changed before its transfer");
    end

    if (pcie_release_cycle == pcie_cycle) begin
      rst_pcie_n = 1'b1;
      pcie_release_cycle = -1;
    end

    // outputs after this edge
    if (pcie_reset_acted && $isunknown({pw_valid, fl_req_valid, cr_valid, pw_sop, pw_eop}))
      fail("clk_pcie control output unknown after reset");
    new_beat = pw_valid === 1'b1 && !(pw_valid_sampled && !beat_done);
    if (new_beat && pw_sop === 1'b1) begin
      int gpu = int'(pw_hdr[59:57]);
      write_presented = 1;
      presented_gpu = gpu;
      presented_cycle = pcie_cycle;
      presented_time = pcie_edge;
      // a write that follows the last one directly may have been chosen while the last one was presented
      if (gpu_low_run[gpu] >= GPU_READY_WINDOW + (pcie_cycle - ended_cycle <= 2 ? ended_cycle - ended_present_cycle : 0))
        fail($sformatf("write to GPU %0d started while its pw_gpu_ready bit has been low for %0d cycles", gpu, gpu_low_run[gpu]));
    end
    if (fl_req_valid === 1'b1 && !(fl_valid_sampled && !flush_done))
      flush_raised();
    fl_idle_run = (fl_req_valid === 1'b1) ? 0 : fl_idle_run + 1;
    if (cr_valid === 1'b1 && !(cr_valid_sampled && !record_done))
      cr_present_time = pcie_edge;

    // payloads hold while valid is low, except where a reset moves an output buffer back to its first slot
    if (pcie_reset_acted && !cr_valid_sampled && cr_valid !== 1'b1 && cr_data !== cr_data_sampled
        && pcie_reset_edges != 1) begin
      if (cr_clear_changes > 0)
        cr_clear_changes--;
      else
        fail("cr_data changed while cr_valid was low");
    end
    if (pcie_reset_acted && !pw_valid_sampled && pw_valid !== 1'b1 && pcie_reset_edges != 1
        && (pw_data !== pw_data_sampled || pw_be !== pw_be_sampled || pw_hdr !== pw_hdr_sampled
            || (pw_sop === 1'b1) != pw_sop_sampled || (pw_eop === 1'b1) != pw_eop_sampled)) begin
      if (pw_clear_changes > 0)
        pw_clear_changes--;
      else
        fail("pw_data, pw_be, pw_hdr, pw_sop or pw_eop changed while pw_valid was low");
    end
    pw_valid_sampled = pw_valid === 1'b1;
    pw_sop_sampled = pw_sop === 1'b1;
    pw_eop_sampled = pw_eop === 1'b1;
    pw_hdr_sampled = pw_hdr;
    pw_data_sampled = pw_data;
    pw_be_sampled = pw_be;
    fl_valid_sampled = fl_req_valid === 1'b1;
    fl_gpu_sampled = fl_req_gpu;
    fl_tag_sampled = fl_req_tag;
    cr_valid_sampled = cr_valid === 1'b1;
    cr_data_sampled = cr_data;
    if (fl_valid_sampled && $isunknown({fl_req_gpu, fl_req_tag}))
      fail("flush request unknown while fl_req_valid is high");
    if (pcie_reset_edges >= reset_grace && (pw_valid_sampled || fl_valid_sampled || cr_valid_sampled))
      fail("a clk_pcie port offers a transfer while rst_pcie_n is asserted");

    // pass-through: rdc_n_data is rdc_s_data of two edges earlier, zero in reset
    if (test_mode) begin
    end else if (pcie_reset_edges >= reset_grace || (pcie_reset_acted && pcie_release_edges <= 2)) begin
      if (rdc_n_data !== '0)
        fail("rdc_n_data is not zero while clk_pcie is in reset or just after it");
    end else if (pcie_reset_acted && pcie_release_edges <= RELEASE_WINDOW) begin
      if (rdc_n_data !== '0 && rdc_n_data !== rdc_older)
        fail("rdc_n_data after reset is neither zero nor the bus of two cycles before");
    end else if (pcie_reset_acted && rdc_n_data !== rdc_older) begin
      fail("rdc_n_data is not rdc_s_data of two clk_pcie cycles before");
    end

    // inputs for the next edge
    rdc_older = rdc_previous;
    if (!rdc_held) begin
      rdc_previous = {rng.wide(), 64'(rng.next())};
      rdc_s_data = rdc_previous;
    end
    fl_cpl_valid = 1'b0;
    if (!rst_pcie_n) begin
      pw_ready = 1'b0;
      fl_req_ready = 1'b0;
      cr_ready = 1'b0;
      return;
    end
    pw_ready = rng.chance(pw_ready_percent);
    fl_req_ready = rng.chance(fl_ready_percent);
    cr_ready = rng.chance(cr_ready_percent);
    for (int g = 0; g < GPUS; g++) begin
      if (gpu_pause_percent > 0 && $realtime >= gpu_pause_until[g] && rng.below(10000) < gpu_pause_percent)
        gpu_pause_until[g] = $realtime + rng.range(20, 600);
      pw_gpu_ready[g] = $realtime >= gpu_pause_until[g];
    end
    begin
      int best = -1;
      foreach (schedule[i])
        if (!schedule[i].held && schedule[i].due <= $realtime && (best < 0 || schedule[i].due < schedule[best].due))
          best = i;
      if (best >= 0) begin
        fl_cpl_valid = 1'b1;
        fl_cpl_tag = 10'(schedule[best].tag);
        fl_cpl_err = schedule[best].error;
        schedule.delete(best);
      end else begin
        fl_cpl_tag = 10'(rng.next());
        fl_cpl_err = rng.chance(50);
      end
    end
  endfunction

  // clk_cfg side

  function automatic void cfg_tick();
    if (!rst_cfg_n)
      cfg_reset_edges++;
    else
      cfg_reset_edges = 0;
    if (cfg_reset_edges >= reset_grace)
      cfg_reset_acted = 1;
    if (cfg_reset_acted && $isunknown({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid}))
      fail("clk_cfg control output unknown after reset");
    if (cfg_reset_edges >= reset_grace && (csr_awready === 1'b1 || csr_wready === 1'b1 || csr_arready === 1'b1
                                || csr_bvalid === 1'b1 || csr_rvalid === 1'b1))
      fail("an AXI4-Lite channel offers a transfer while rst_cfg_n is asserted");
  endfunction

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                           input bit now = 0);
    bit address_pending = 1;
    bit data_pending = 1;
    int waited = 0;
    while (csr_busy)
      @(cfg_tick_event);
    csr_busy = 1;
    if (!now)
      @(cfg_tick_event);
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = strobe;
    while (address_pending || data_pending) begin
      bit address_ready = csr_awready === 1'b1;
      bit data_ready = csr_wready === 1'b1;
      @(cfg_tick_event);
      if (address_pending && address_ready) begin
        address_pending = 0;
        csr_awvalid = 1'b0;
        csr_awaddr = 12'(rng.next());
      end
      if (data_pending && data_ready) begin
        data_pending = 0;
        csr_wvalid = 1'b0;
        csr_wdata = 32'(rng.next());
      end
      if (++waited > 2000) begin
        fail($sformatf("AXI4-Lite write to 0x%03h not accepted", address));
        break;
      end
    end
    model.control_written(address, data, strobe, cfg_edge);
    csr_bready = 1'b1;
    waited = 0;
    forever begin
      bit response = csr_bvalid === 1'b1;
      logic [1:0] code = csr_bresp;
      @(cfg_tick_event);
      if (response) begin
        if (code !== 2'b00)
          fail($sformatf("AXI4-Lite write to 0x%03h answered %0d", address, code));
        break;
      end
      if (++waited > 2000) begin
        fail($sformatf("AXI4-Lite write to 0x%03h got no response", address));
        break;
      end
    end
    csr_bready = 1'b0;
    progress++;
    csr_busy = 0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output realtime started,
                          output realtime finished, input bit now = 0);
    int waited = 0;
    while (csr_busy)
      @(cfg_tick_event);
    csr_busy = 1;
    if (!now)
      @(cfg_tick_event);
    csr_arvalid = 1'b1;
    csr_araddr = address;
    forever begin
      bit ready = csr_arready === 1'b1;
      @(cfg_tick_event);
      if (ready)
        break;
      if (++waited > 2000) begin
        fail($sformatf("AXI4-Lite read of 0x%03h not accepted", address));
        break;
      end
    end
    started = cfg_edge;
    csr_arvalid = 1'b0;
    csr_araddr = 12'(rng.next());
    csr_rready = 1'b1;
    waited = 0;
    forever begin
      bit response = csr_rvalid === 1'b1;
      logic [1:0] code = csr_rresp;
      logic [31:0] value = csr_rdata;
      @(cfg_tick_event);
      if (response) begin
        if (code !== 2'b00)
          fail($sformatf("AXI4-Lite read of 0x%03h answered %0d", address, code));
        if ($isunknown(value))
          fail($sformatf("AXI4-Lite read of 0x%03h returned unknown bits", address));
        data = value;
        break;
      end
      if (++waited > 2000) begin
        fail($sformatf("AXI4-Lite read of 0x%03h got no response", address));
        data = '0;
        break;
      end
    end
    finished = cfg_edge;
    csr_rready = 1'b0;
    progress++;
    csr_busy = 0;
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value = '0;
    realtime started = 0.0;
    realtime finished = 0.0;
    csr_read(address, value, started, finished);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic wait_update();
    logic [31:0] value = '0;
    realtime started = 0.0;
    realtime finished = 0.0;
    for (int i = 0; i < 400; i++) begin
      csr_read(STATUS, value, started, finished);
      if (!value[2]) begin
        model.update_done(finished);
        return;
      end
    end
    fail("STATUS still shows a configuration update in flight");
  endtask

  task automatic check_counters();
    string names[7] = '{"PACKETS", "TRUNCATED", "DROPPED", "FLUSH_ERRORS", "FLUSH_TIMEOUTS", "UNEXPECTED", "RECORDS"};
    logic [11:0] addresses[7] = '{PACKETS, TRUNCATED, DROPPED, FLUSH_ERRORS, FLUSH_TIMEOUTS, UNEXPECTED, RECORDS};
    for (int i = 0; i < 7; i++) begin
      logic [31:0] value = '0;
      realtime started = 0.0;
      realtime finished = 0.0;
      longint low = 0;
      longint high = 0;
      csr_read(addresses[i], value, started, finished);
      model.expected_count(names[i], started, finished, 16 * 2 * rx_period, low, high);
      if (longint'(value) < low || longint'(value) > high)
        fail($sformatf("counter %s reads %0d, expected %s", names[i], value,
                       low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)));
      else
        note($sformatf("counter %s = %0d", names[i], value));
    end
  endtask

  // resets of one domain

  // called at a clk_rx tick
  task automatic reset_rx(bit first_cycle_access = 1);
    rst_rx_n = 1'b0;
    rx_seg_tvalid = 1'b0;
    rx_desc_tvalid = 1'b0;
    rx_dreq_ready = 1'b0;
    sending = null;
    send_queue.delete();
    supply.delete();
    model.rx_reset(rx_edge, rx_edge + 20.0);
    flush_quiet = 1;
    flush_quiet_from = rx_edge + 20.0;
    cr_clear_changes = 1;
    pw_clear_changes = 1;
    foreach (last_descriptor_cycle[q])
      last_descriptor_cycle[q] = -1000;
    note("rst_rx_n asserted");
    supply_fast_after_reset = 1;
    if (first_cycle_access) begin
      send(0, 200, 0);
      inject_queue = QUEUES - 1;
    end
    rx_release_cycle = rx_cycle + RESET_CYCLES;
    wait (rx_release_cycle < 0);
    note("rst_rx_n released");
    if (first_cycle_access)
      fork
        begin
          logic [31:0] value = '0;
          realtime started = 0.0;
          realtime finished = 0.0;
          csr_read(STATUS, value, started, finished);
          if (value[0])
            fail("STATUS shows the clk_rx side accepting segments right after rst_rx_n");
        end
      join_none
    #(60.0);
    model.purge_old();
  endtask

  task automatic reset_pcie();
    @(pcie_tick_event);
    rst_pcie_n = 1'b0;
    pw_ready = 1'b0;
    fl_req_ready = 1'b0;
    cr_ready = 1'b0;
    fl_cpl_valid = 1'b0;
    building = null;
    write_presented = 0;
    schedule.delete();
    flush_plans.delete();
    model.pcie_reset(pcie_edge, 50.0);
    note($sformatf("rst_pcie_n asserted, queues %s left out from now on", uncertain_list()));
    pcie_release_cycle = pcie_cycle + RESET_CYCLES;
    wait (pcie_release_cycle < 0);
    note("rst_pcie_n released");
    if (seg_ready_sampled)
      fail("rx_seg_tready still high when rst_pcie_n is released");
    model.link_dropped(ready_fell_edge, rx_period);
    fork
      begin
        logic [31:0] value = '0;
        realtime started = 0.0;
        realtime finished = 0.0;
        csr_read(STATUS, value, started, finished);
      end
    join_none
  endtask

  function automatic string uncertain_list();
    string text = "";
    foreach (model.queues[q])
      if (model.queues[q].uncertain)
        text = {text, $sformatf(" %0d", q)};
    return text;
  endfunction

  // the access in the first cycle after the reset is a read of CTRL, or a write where address is given
  task automatic reset_cfg(input int address = -1, input logic [31:0] data = '0);
    realtime asserted = 0.0;
    while (csr_busy)
      @(cfg_tick_event);
    csr_busy = 1;
    @(cfg_tick_event);
    rst_cfg_n = 1'b0;
    asserted = cfg_edge;
    note("rst_cfg_n asserted");
    repeat (RESET_CYCLES)
      @(cfg_tick_event);
    rst_cfg_n = 1'b1;
    model.cfg_reset(asserted, cfg_edge, 20 * 2 * rx_period);
    note("rst_cfg_n released");
    csr_busy = 0;
    if (address >= 0) begin
      csr_write(12'(address), data, 4'hf, 1);
    end else begin
      logic [31:0] value;
      realtime started;
      realtime finished;
      csr_read(CTRL, value, started, finished, 1);
      if (value !== 32'h0)
        fail($sformatf("CTRL reads 0x%08h right after rst_cfg_n", value));
    end
  endtask

  // waiting

  task automatic wait_packets(longint count);
    longint goal = packets_sent + count;
    realtime limit = $realtime + 40.0 * count + 5000.0;
    while (packets_sent < goal && $realtime < limit)
      @(rx_tick_event);
    if (packets_sent < goal)
      fail($sformatf("only %0d of %0d packets accepted", count - (goal - packets_sent), count));
  endtask

  function automatic bit at_segment(int length, int segment);
    if (sending == null)
      return 0;
    return sending.length == length && send_segment == segment;
  endfunction

  task automatic wait_segment(int length, int segment);
    realtime limit = $realtime + 20000.0;
    while (!at_segment(length, segment) && $realtime < limit)
      @(rx_tick_event);
    if ($realtime >= limit)
      fail($sformatf("bench: never reached segment %0d of a %0d-byte packet", segment, length));
  endtask

  task automatic drain(realtime limit_ns = 20000.0);
    realtime limit = 0.0;
    generator_on = 0;
    limit = $realtime + limit_ns;
    while ((send_queue.size() > 0 || sending != null) && $realtime < limit)
      @(rx_tick_event);
    while ((model.records.size() > 0 || model.pending_writes() > 0) && $realtime < limit)
      @(pcie_tick_event);
    if (send_queue.size() > 0 || sending != null)
      fail($sformatf("%0d packets never sent", send_queue.size() + (sending != null)));
    if (model.records.size() > 0)
      fail($sformatf("%0d completion records never released, the oldest of queue %0d, sequence %0d",
                     model.records.size(), model.records[0].queue, model.records[0].sequence_number));
    if (model.pending_writes() > 0)
      fail($sformatf("%0d pieces of packets never written", model.pending_writes()));
    #(200.0);
  endtask

  function automatic void send(int queue, int length, int gap = 0, int expectation = -1);
    rbs_stimulus stimulus = new;
    stimulus.queue = queue;
    stimulus.length = length;
    stimulus.gap = gap;
    stimulus.expectation = expectation;
    stimulus.fill(rng);
    send_queue.push_back(stimulus);
  endfunction

  function automatic void plan_buffer(int queue, int gpu, int length, longint page_offset = -1);
    rbs_buffer_plan plan = new;
    plan.gpu = gpu;
    plan.length = length;
    plan.page_offset = page_offset;
    buffer_plans[queue].push_back(plan);
  endfunction

  function automatic void plan_flush(int gpu, bit lose, bit error, realtime delay, bit late);
    rbs_flush_plan plan = new;
    plan.gpu = gpu;
    plan.lose = lose;
    plan.error = error;
    plan.delay = delay;
    plan.late = late;
    flush_plans.push_back(plan);
  endfunction

  task automatic wait_queue_full(int queue);
    realtime limit = $realtime + 10000.0;
    while ((model.queues[queue].owed > 0 || model.queues[queue].live() < SLOTS) && $realtime < limit)
      @(rx_tick_event);
    if ($realtime >= limit)
      fail($sformatf("bench: queue %0d never held four descriptors", queue));
    repeat (DESCRIPTOR_GUARD + 2)
      @(rx_tick_event);
  endtask

  // watchdog

  initial begin
    longint seen;
    realtime limit_ns;
    limit_ns = 200000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    forever begin
      seen = progress;
      #(10000.0);
      if (progress == seen) begin
        fail("no transfer on any port for 10 us");
        finish_bench();
      end
      if ($realtime > limit_ns) begin
        fail($sformatf("run still going after %0.0f ns", limit_ns));
        finish_bench();
      end
    end
  end

  task automatic finish_bench();
    note($sformatf("%0d packets, %0d writes checked, %0d records checked (%0d truncated, %0d with flush_error), %0d bytes checked",
                   packets_sent, model.writes_checked, model.records_checked, model.truncated_records,
                   model.flush_error_records, model.bytes_checked));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // start of every run

  task automatic start_bench();
    repeat (12)
      @(rx_tick_event);
    fork
      begin
        @(cfg_tick_event);
        rst_cfg_n = 1'b1;
      end
      begin
        @(pcie_tick_event);
        rst_pcie_n = 1'b1;
      end
      begin
        repeat (rng.below(3))
          @(rx_tick_event);
        rx_release_cycle = rx_cycle + 1;
      end
    join
    wait (rx_release_cycle < 0);
    reset_grace = 1;
    csr_expect(CTRL, 32'h0);
    csr_expect(EPOCH_TIME, 32'h24);
    csr_expect(FLUSH_TIMEOUT, 32'h1000);
    begin
      realtime limit = $realtime + 5000.0;
      while (!seg_ready_sampled && $realtime < limit)
        @(rx_tick_event);
      if (!seg_ready_sampled)
        fail("rx_seg_tready never rose after reset");
    end
    csr_expect(STATUS, 32'h3, 32'h7);
  endtask

  // runs

  task automatic run_workload();
    real rate[2];
    real payload_rate[2];
    real beats[2];
    int worst_beats[2];
    generator_length = 1500;
    generator_on = 1;
    for (int setting = 0; setting < 2; setting++) begin
      int first = 0;
      if (setting == 1) begin
        csr_write(CTRL, 32'h1);
        wait_update();
      end
      model.phase = 0;
      wait_packets(40);
      model.phase = setting + 1;
      first = sop_times.size();
      while (sop_times.size() <= first + 200)
        @(rx_tick_event);
      model.phase = 0;
      rate[setting] = 200.0 * (1500 + 20) * 8 / (sop_times[first + 200] - sop_times[first]);
      payload_rate[setting] = 200.0 * 1500 * 8 / (sop_times[first + 200] - sop_times[first]);
    end
    drain();
    foreach (beats[setting]) begin
      int total = 0;
      int count = 0;
      worst_beats[setting] = 0;
      foreach (model.released_beats[i])
        if (model.released_phase[i] == setting + 1) begin
          total += model.released_beats[i];
          count++;
          if (model.released_beats[i] > worst_beats[setting])
            worst_beats[setting] = model.released_beats[i];
        end
      beats[setting] = count > 0 ? real'(total) / count : 0.0;
      note($sformatf("payload %0d: %0.1f Gb/s of packet data, %0.1f Gb/s on the line, %0.2f beats per packet (at most %0d) over %0d packets",
                     setting == 0 ? 256 : 128, payload_rate[setting], rate[setting], beats[setting], worst_beats[setting], count));
      if (worst_beats[setting] > 25)
        fail($sformatf("a 1,500-byte packet took %0d beats", worst_beats[setting]));
    end
    $display("FIGURE rx_gbps %0.1f", rate[0] < rate[1] ? rate[0] : rate[1]);
    $display("FIGURE beats_per_packet %0.2f", beats[0] > beats[1] ? beats[0] : beats[1]);
    if ((rate[0] < rate[1] ? rate[0] : rate[1]) < 400.0)
      fail("accepted rate below 400 Gb/s");
  endtask

  task automatic run_latency();
    strict_flush_check = 1;
    model.latency_enable = 1;
    for (int i = 0; i < 4; i++)
      wait_queue_full(i + 1);
    repeat (3) begin
      send(1, 1500, 200);
      send(1, 28, 200);
      send(1, 700, 200);
      send(1, 100, 200);
      send(1, 64, 200);
      send(1, 1, 200);
      send(2, 1800, 200);
      send(2, 600, 200);
      send(2, 300, 200);
      send(3, 1536, 200);
      send(3, 200, 200);
      send(4, rng.range(1, 255), 200);
      send(4, rng.range(1, 255), 200);
      send(4, rng.range(256, 700), 200);
      wait (send_queue.size() == 0 && sending == null);
      drain();
      for (int q = 1; q <= 4; q++)
        wait_queue_full(q);
    end
    $display("FIGURE first_beat_ns %0.2f", model.latency_worst);
    note($sformatf("latency measured on %0d writes", model.latency_samples));
    if (model.latency_samples == 0 || model.latency_worst > 18.0)
      fail($sformatf("first write beat %0.2f ns after its segment", model.latency_worst));
  endtask

  task automatic configure_latency();
    for (int round = 0; round < 3; round++) begin
      plan_buffer(1, 2, 4096, 0);
      plan_buffer(1, 2, 4096, 0);
      plan_buffer(1, 2, 4096, 0);
      plan_buffer(1, 2, 4096, 0);
      plan_buffer(2, 0, 2048, 1024);
      plan_buffer(2, 5, 4096, 0);
      plan_buffer(2, 1, 4096, 0);
      plan_buffer(2, 3, 4096, 0);
      plan_buffer(3, 6, 1536, 0);
      plan_buffer(3, 7, 1536, 128);
      plan_buffer(3, 4, 1536, 0);
      plan_buffer(3, 4, 1536, 0);
    end
    buffer_length_low = 4096;
    buffer_length_high = 8192;
    supply_latency_low = 10;
    supply_latency_high = 40;
  endtask

  task automatic run_reset_domain(string domain);
    int epoch_time;
    // a shorter epoch time on request: at 3 the reset_rx run brings an epoch
    // entry round to a flush tag still out from before the reset
    if ($value$plusargs("epoch=%d", epoch_time)) begin
      csr_write(EPOCH_TIME, epoch_time);
      wait_update();
    end
    generator_length_mode = 2;
    generator_on = 1;
    wait_packets(60);
    if (domain == "pcie") begin
      supply_frozen = 1;
      wait (supply.size() > 0);
    end
    for (int attempt = 0; attempt < 40 && entries_outstanding() < 12; attempt++)
      wait_packets(1);
    wait_segment(1500, 14);
    while (!seg_ready_sampled || (domain == "pcie" && !pw_valid_sampled))
      @(rx_tick_event);
    note($sformatf("%0d flush reads outstanding over %0d epoch entries, write of %0d beats half built", model.outstanding.size(),
                   entries_outstanding(), beat_index));
    if (entries_outstanding() < 8)
      fail($sformatf("only %0d epochs outstanding at the reset", entries_outstanding()));
    if (domain == "rx") begin
      generator_on = 0;
      reset_rx();
      #(100.0);
      generator_on = 1;
    end else begin
      supply_wait_pcie = 1;
      supply_frozen = 0;
      reset_pcie();
      #(100.0);
      supply_wait_pcie = 0;
    end
    wait_packets(120);
    check_counters();
    if (domain == "rx") begin
      reset_rx_mid_write();
      reset_rx_cuts();
      reset_rx_reads_held();
    end else begin
      reset_pcie_records_held();
      reset_pcie_cuts();
    end
    drain();
  endtask

  // the write on pw_* stalls across the reset and still completes
  task automatic reset_rx_mid_write();
    wait_packets(20);
    wait_segment(1500, 8);
    while (!(pw_valid_sampled && building != null && beats_expected - beat_index >= 2))
      @(pcie_tick_event);
    pw_ready_percent = 0;
    @(rx_tick_event);
    generator_on = 0;
    fork
      begin
        #(30.0);
        pw_ready_percent = 100;
        model.extend_old($realtime + 20.0);
      end
    join_none
    reset_rx(0);
    #(100.0);
    generator_on = 1;
    wait_packets(60);
    check_counters();
  endtask

  task automatic reset_pcie_records_held();
    // records back up behind a low cr_ready, one waiting beyond the two on the port
    cr_ready_percent = 0;
    #(3000.0);
    if (cr_valid_sampled != 1)
      fail("bench: no completion record waits on cr_* before the reset");
    supply_wait_pcie = 1;
    reset_pcie();
    cr_ready_percent = 100;
    #(100.0);
    supply_wait_pcie = 0;
    wait_packets(60);
    check_counters();

    // clk_pcie and clk_cfg reset together, the counters start again from 0
    supply_wait_pcie = 1;
    fork
      reset_pcie();
      reset_cfg();
    join
    #(100.0);
    supply_wait_pcie = 0;
    wait_packets(60);
    check_counters();
  endtask

  // packet accounting across a reset

  typedef struct {
    logic [31:0] packets;
    logic [31:0] records;
    logic [31:0] dropped;
    logic [31:0] truncated;
    int released;
  } accounting_t;

  task automatic read_accounting(output accounting_t counts);
    logic [31:0] value = '0;
    realtime started = 0.0;
    realtime finished = 0.0;
    csr_read(PACKETS, value, started, finished);
    counts.packets = value;
    csr_read(RECORDS, value, started, finished);
    counts.records = value;
    csr_read(DROPPED, value, started, finished);
    counts.dropped = value;
    csr_read(TRUNCATED, value, started, finished);
    counts.truncated = value;
    counts.released = model.record_events.size();
  endtask

  // a truncated packet keeps its record, so TRUNCATED is a part of RECORDS and not a third outcome
  task automatic check_accounting(string name, accounting_t baseline, int cut);
    accounting_t after;
    int packets = 0;
    int records = 0;
    int dropped = 0;
    int truncated = 0;
    int released = 0;
    read_accounting(after);
    packets = int'(after.packets - baseline.packets);
    records = int'(after.records - baseline.records);
    dropped = int'(after.dropped - baseline.dropped);
    truncated = int'(after.truncated - baseline.truncated);
    released = after.released - baseline.released;
    if (records != released)
      fail($sformatf("%s: RECORDS went up by %0d while %0d records were released", name, records, released));
    if (packets != records + dropped || dropped != cut || truncated > records)
      fail($sformatf("%s: PACKETS went up by %0d, RECORDS by %0d, DROPPED by %0d and TRUNCATED by %0d; expected PACKETS = RECORDS + DROPPED with %0d cut",
                     name, packets, records, dropped, truncated, cut));
    else
      note($sformatf("%s: %0d packets, %0d records, %0d dropped", name, packets, records, dropped));
  endtask

  function automatic int settled_queue(int queue);
    while (!model.queues[queue % QUEUES].settled())
      queue++;
    return queue % QUEUES;
  endfunction

  // the packet's segment number taken is accepted at the clk_rx edge just before rst_rx_n falls
  task automatic cut_at_rx_reset(string name, int queue, int length, int taken = 1);
    accounting_t baseline;
    longint started = 0;
    drain();
    wait_queue_full(queue);
    read_accounting(baseline);
    started = segments_sent;
    send(queue, length);
    while (segments_sent < started + taken)
      @(rx_tick_event);
    if (int'((rx_edge - sop_times[$]) / rx_period) != taken - 1
        || (taken == (length + 63) / 64 && eop_edge != rx_edge))
      fail($sformatf("bench: %s: segment %0d not taken at the edge before rst_rx_n", name, taken));
    reset_rx(0);

    // one whole packet after the reset
    wait_queue_full(queue);
    send(queue, 300);
    drain();
    check_accounting(name, baseline, 1);
  endtask

  task automatic reset_rx_cuts();
    cut_at_rx_reset("first segment at the edge before rst_rx_n", 40, 1500);
    cut_at_rx_reset("one-segment packet at the edge before rst_rx_n", 41, 60);
    cut_at_rx_reset("last segment at the edge before rst_rx_n", 42, 100, 2);
  endtask

  // every epoch entry waits on a read for GPU 2 when rst_rx_n falls, and these reads return only after
  // each entry has been used twice since. A release in between must not bring an entry back to the
  // generation of its read still out, or its next marker fails at once.
  task automatic reset_rx_reads_held();
    longint requests = 0;
    int held = 0;
    realtime limit = 0.0;
    drain();

    // the held reads stay out for up to 4 us, close to the default time-out, so the time-out is
    // doubled for the case.
    csr_write(FLUSH_TIMEOUT, 32'h2000);
    wait_update();

    // the refill after a reset brings GPU 2 to queues 64 to 127
    for (int q = 64; q < QUEUES; q++)
      queue_gpu[q] = 2;
    generator_queue_low = 64;
    generator_queue_high = QUEUES - 1;
    @(rx_tick_event);
    reset_rx(0);
    generator_on = 1;
    wait_packets(20);

    // the entries are all out once no read has gone for 200 ns
    completions_held = 1;
    limit = $realtime + 2000.0;
    do begin
      requests = flush_requests;
      #(200.0);
    end while (flush_requests != requests && $realtime < limit);
    foreach (schedule[i])
      held += schedule[i].held;
    @(rx_tick_event);
    generator_on = 0;
    reset_rx(0);
    completions_held = 0;
    generator_on = 1;

    requests = flush_requests;
    limit = $realtime + 3000.0;
    while (flush_requests < requests + 2 * held + 2 && $realtime < limit)
      @(pcie_tick_event);
    note($sformatf("%0d reads held across rst_rx_n, %0d sent after it", held, flush_requests - requests));
    if (held < 8 || flush_requests < requests + 2 * held)
      fail($sformatf("bench: %0d reads held across rst_rx_n and %0d sent after it", held, flush_requests - requests));
    foreach (schedule[i])
      if (schedule[i].held) begin
        schedule[i].held = 0;
        schedule[i].due = $realtime + rng.range(0, 100);
      end
    wait_packets(40);
    check_counters();

    drain();
    for (int q = 64; q < QUEUES; q++)
      queue_gpu[q] = -1;
    generator_queue_low = 0;
    csr_write(FLUSH_TIMEOUT, 32'h1000);
    wait_update();
  endtask

  // from a moment to the next clk_rx edge
  function automatic real rx_lead(realtime moment);
    real periods = $ceil((moment - rx_edge) / rx_period);
    return rx_edge + periods * rx_period - moment;
  endfunction

  // rst_pcie_n falls at the next clk_pcie tick and acts at the edge after it. That edge is kept
  // 0.2 to 0.6 ns ahead of a clk_rx edge, so that the link drop reaches rx_seg_tready after the same
  // number of clk_rx edges every time. The clk_rx edges are numbered from 1 after it, the packet's
  // first segment is taken at edge number take, and fall returns the number of the first edge after
  // which rx_seg_tready is low.
  task automatic reset_pcie_timed(input int take, input int queue, input int length, output int fall);
    realtime acted = 0.0;
    realtime first = 0.0;
    int fell = 0;
    do
      @(pcie_tick_event);
    while (rx_lead(pcie_edge + 2.0 * PCIE_PERIOD) < 0.2 || rx_lead(pcie_edge + 2.0 * PCIE_PERIOD) > 0.6);
    acted = pcie_edge + 2.0 * PCIE_PERIOD;
    first = acted + rx_lead(acted);
    fork
      reset_pcie();
      begin
        while (fell == 0) begin
          int number = 0;
          @(rx_tick_event);
          number = 1 + int'((rx_edge - first) / rx_period);
          if (number >= 1 && !seg_ready_sampled)
            fell = number;
          else if (number == 40)
            fell = -1;
          else if (number == take - 2 && length > 0)
            send(queue, length);
        end
      end
    join
    fall = fell;
  endtask

  // last is the number of the last edge with rx_seg_tready high after rst_pcie_n falls, and the
  // packet's first segment is taken at edge number take
  task automatic cut_at_link_drop(string name, int take, int last, int queue, int length);
    accounting_t baseline;
    int started = 0;
    int fall = 0;
    int next_queue = 0;
    int ends = take + (length + 63) / 64 - 1;
    drain();
    wait_queue_full(queue);
    read_accounting(baseline);
    started = sop_times.size();
    supply_wait_pcie = 1;
    reset_pcie_timed(take, queue, length, fall);
    if (fall != last || sop_times.size() != started + 1
        || int'((ready_fell_edge - sop_times[$]) / rx_period) != last - take
        || (ends <= last && int'((ready_fell_edge - eop_edge) / rx_period) != last - ends))
      fail($sformatf("bench: %s: segments not taken from edge %0d with rx_seg_tready high up to edge %0d (seen up to %0d)",
                     name, take, last, fall));
    #(100.0);
    supply_wait_pcie = 0;

    // one whole packet after the reset
    next_queue = settled_queue(queue + 1);
    wait_queue_full(next_queue);
    send(next_queue, 300);
    drain();
    check_accounting(name, baseline, 1);
  endtask

  task automatic reset_pcie_cuts();
    int fall = 0;
    drain();
    supply_wait_pcie = 1;
    reset_pcie_timed(0, 0, 0, fall);
    #(100.0);
    supply_wait_pcie = 0;
    note($sformatf("rx_seg_tready low from clk_rx edge %0d after rst_pcie_n acts", fall));
    if (fall < 3) begin
      fail("bench: rx_seg_tready falls too soon after rst_pcie_n to place a first segment before it");
      return;
    end
    cut_at_link_drop("first segment in the last ready cycle before the link drop", fall, fall, settled_queue(40), 1500);
    cut_at_link_drop("one-segment packet in the last ready cycle before the link drop", fall, fall, settled_queue(44), 60);
    cut_at_link_drop("two-segment packet in the two cycles before the last ready one", fall - 2, fall, settled_queue(48), 100);
  endtask

  function automatic int entries_outstanding();
    bit seen[128];
    int total = 0;
    foreach (seen[i])
      seen[i] = 0;
    foreach (model.outstanding[tag]) begin
      int epoch = (tag >> 3) & 127;
      if (!seen[epoch])
        total++;
      seen[epoch] = 1;
    end
    return total;
  endfunction

  task automatic run_reset_cfg();
    logic [31:0] value = '0;
    realtime started = 0.0;
    realtime finished = 0.0;
    csr_write(CTRL, 32'h1);
    wait_update();
    generator_length_mode = 2;
    generator_on = 1;
    wait_packets(40);

    // reset of clk_cfg alone in mid-packet, traffic keeps the 128-byte limit
    wait_segment(1500, 6);
    reset_cfg();
    csr_expect(EPOCH_TIME, 32'h24);
    csr_expect(FLUSH_TIMEOUT, 32'h1000);
    wait_packets(30);

    // a write to any control register publishes the reset value of CTRL
    wait_segment(1500, 10);
    csr_write(EPOCH_TIME, 32'h30);
    wait_update();
    wait_packets(30);
    csr_write(CTRL, 32'h1);
    wait_update();
    wait_packets(20);

    // limit written in mid-packet
    wait_segment(1500, 8);
    csr_write(CTRL, 32'h0);
    wait_update();
    wait_packets(30);
    wait_segment(1500, 3);
    csr_write(CTRL, 32'h1);
    wait_update();
    wait_packets(30);

    // reset of clk_rx alone with the 128-byte limit
    wait_segment(1500, 17);
    generator_on = 0;
    reset_rx();
    generator_on = 1;
    wait_packets(40);

    // a clk_rx reset after clk_cfg alone reloads the reset value
    reset_cfg(STATUS, 32'hffff_ffff);
    csr_expect(CTRL, 32'h0);
    wait_packets(20);
    wait_segment(1500, 5);
    generator_on = 0;
    reset_rx(0);
    generator_on = 1;
    wait_packets(40);
    drain();

    // register map
    csr_write(CTRL, 32'hffff_fffe, 4'b1110);
    csr_expect(CTRL, 32'h0, 32'h1);
    csr_write(EPOCH_TIME, 32'h0000_1240, 4'b0010);
    csr_expect(EPOCH_TIME, 32'h24, 32'hff);
    csr_write(EPOCH_TIME, 32'h0000_0025, 4'b0001);
    csr_expect(EPOCH_TIME, 32'h25, 32'hff);
    csr_write(FLUSH_TIMEOUT, 32'h0000_0800, 4'b0011);
    csr_expect(FLUSH_TIMEOUT + 12'h2, 32'h800, 32'hffff);
    csr_write(12'h0ff, 32'hdead_beef);
    csr_expect(12'h0ff, 32'h0);
    csr_expect(12'h200, 32'h0);
    csr_write(PACKETS, 32'h0);
    csr_read(STATUS, value, started, finished);
    if (value[1:0] != 2'b11)
      fail($sformatf("STATUS reads 0x%08h at rest", value));
  endtask

  // CTRL rewritten at once after a reset of clk_cfg alone, while a long packet holds the clk_rx copy
  task automatic run_reset_cfg_copy();
    csr_write(CTRL, 32'h1);
    wait_update();
    for (int round = 0; round < 4; round++) begin
      int long_queue = 40 + 2 * round;
      int short_queue = long_queue + 1;
      int checked = 0;
      bit done = 0;
      wait_queue_full(long_queue);
      wait_queue_full(short_queue);
      send(long_queue, 9600);
      wait_segment(9600, 20);
      reset_cfg(CTRL, 32'h1);
      for (int i = 0; i < 8; i++)
        send(short_queue, rng.range(200, 600));

      // every write of a packet that starts after the response keeps the 128-byte limit
      fork
        begin
          drain();
          done = 1;
        end
        while (!done) begin
          @(pcie_tick_event);
          if (pw_valid_sampled && pw_sop_sampled && pw_ready && int'(pw_hdr_sampled[66:60]) == short_queue) begin
            int length = int'(pw_hdr_sampled[56:48]);
            int offset = int'(pw_hdr_sampled[6:0]);
            checked++;
            if (offset + length > 128)
              fail($sformatf("round %0d: write of queue %0d at 0x%0h has %0d bytes across a 128-byte boundary",
                             round, short_queue, pw_hdr_sampled[47:0], length));
          end
        end
      join
      if (checked < 16)
        fail($sformatf("round %0d: only %0d writes of queue %0d seen", round, checked, short_queue));
      note($sformatf("round %0d: %0d writes of queue %0d checked against the 128-byte limit", round, checked, short_queue));
    end
  endtask

  task automatic run_starvation();
    // queue 20 needs a refill while the first sweep waits at queue 25, and must wait for the sweep to wrap
    wait_queue_full(20);
    send(20, 1500);
    drain();
    dreq_hold_queue = -1;

    // queues 0 to 7 hold only their first four buffers of 1 KB
    generator_queue_low = 0;
    generator_queue_high = 15;
    generator_needs_room = 0;
    dreq_ready_percent = 30;
    for (int q = 0; q < 8; q++)
      wait_queue_full(q);
    generator_on = 1;
    wait_packets(120);
    generator_on = 0;
    wait (sending == null && send_queue.size() == 0);
    for (int q = 0; q < 8; q++)
      send(q, 1500);
    drain();
    for (int q = 0; q < 8; q++)
      supply_budget[q] = -1;
    for (int q = 0; q < 8; q++)
      wait_queue_full(q);
    generator_on = 1;
    wait_packets(60);
    drain();

    // descriptors that arrive in mid-packet, well before the buffer end and well after a truncation
    for (int i = 0; i < 3; i++)
      send(10, 1024);
    drain();
    send(10, 3000);
    wait_segment(3000, 4);
    release_descriptor(10);
    wait_segment(3000, 44);
    release_descriptor(10);
    wait (sending == null);
    send(10, 500);
    drain();
    supply_budget[10] = -1;

    // a descriptor that no request asked for is dropped
    wait_queue_full(100);
    inject_queue = 100;
    #(50.0);
    for (int i = 0; i < 4; i++)
      send(100, 1500, 30);
    drain();

    // slow supplier at full rate
    supply_latency_low = 1500;
    supply_latency_high = 3000;
    generator_queue_low = 32;
    generator_queue_high = 63;
    generator_length = 1500;
    generator_length_mode = 0;
    generator_on = 1;
    wait_packets(200);
    drain(30000.0);
    #(4000.0);
  endtask

  // one more descriptor for a held queue, even while its packet is on rx_seg
  function automatic void release_descriptor(int queue);
    supply_budget[queue] = 1;
    supply_in_packet[queue] = 1;
  endfunction

  task automatic configure_starvation();
    dreq_hold_queue = 25;
    for (int i = 0; i < 4; i++)
      plan_buffer(20, i, 1024);
    for (int q = 0; q < 8; q++) begin
      supply_budget[q] = 4;
      for (int i = 0; i < 4; i++)
        plan_buffer(q, rng.below(GPUS), 1024);
    end
    supply_budget[10] = 4;
    for (int i = 0; i < 6; i++)
      plan_buffer(10, i % GPUS, 1024);
    for (int q = 32; q < 64; q++)
      for (int i = 0; i < 4; i++)
        plan_buffer(q, rng.below(GPUS), 64 * rng.range(4, 32));
    buffer_length_low = 512;
    buffer_length_high = 4096;
  endtask

  task automatic run_paused_gpu();
    longint accepted_before = 0;
    staging_tail_held();

    // 1,500-byte packets with one GPU paused for 2 us
    generator_queue_high = 63;
    generator_on = 1;
    wait_packets(40);
    stall_longest = 0;
    gpu_pause_until[3] = $realtime + 2000.0;
    #(2000.0);
    note($sformatf("longest stall of rx_seg while GPU 3 was paused: %0d cycles", stall_longest));
    if (stall_longest < 200)
      fail("the port did not stop while GPU 3 was paused");
    wait_packets(60);
    drain();

    // 64-byte packets to one paused GPU fill its command queue first
    generator_queue_low = 64;
    generator_queue_high = 127;
    generator_length = 64;
    for (int q = 64; q < 128; q++)
      wait_queue_full(q);
    gpu_pause_until[5] = $realtime + 2000.0;
    stall_longest = 0;
    accepted_before = packets_sent;
    generator_on = 1;
    #(1990.0);
    note($sformatf("%0d packets accepted while GPU 5 was paused, longest stall %0d cycles", packets_sent - accepted_before, stall_longest));
    if (packets_sent - accepted_before > 72 || packets_sent - accepted_before < 40)
      fail($sformatf("%0d 64-byte packets accepted for a paused GPU with a 64-entry command queue", packets_sent - accepted_before));
    if (stall_longest < 1000)
      fail("the port did not stop once the command queue of the paused GPU was full");
    wait_packets(200);
    drain();
  endtask

  // the staging ring is empty at line 0 when the run starts. Lines 0 to 20 go to GPU 1, line 21 holds a
  // one-line write to paused GPU 6, and the lines after it go to GPU 1 and leave, so the tail waits at
  // line 21 and the port must stop once the 127 lines behind it are written.
  task automatic staging_tail_held();
    for (int q = 0; q < 9; q++)
      wait_queue_full(q);
    gpu_pause_until[6] = $realtime + 2000.0;
    stall_longest = 0;
    for (int i = 0; i < 5; i++)
      send(i, 256);
    send(5, 64);
    send(8, 64);
    for (int i = 0; i < 40; i++)
      send(i % 8, 256);
    drain();
    note($sformatf("longest stall of rx_seg behind the write held for GPU 6: %0d cycles", stall_longest));
    if (stall_longest < 1000)
      fail("the port did not stop while a write for paused GPU 6 held the staging tail");
  endtask

  task automatic configure_paused_gpu();
    for (int q = 0; q < 8; q++)
      for (int i = 0; i < 4; i++)
        plan_buffer(q, 1, 4096, 0);
    for (int i = 0; i < 4; i++)
      plan_buffer(8, 6, 4096, 0);
    for (int q = 64; q < 128; q++)
      queue_gpu[q] = 5;
    buffer_length_low = 4096;
    buffer_length_high = 16384;
  endtask

  task automatic run_flush();
    longint requests_before = 0;
    int late_tag = 0;
    realtime late_time = 0.0;
    int reused = -1;

    // returns in random order
    round_trip_ns = 100.0;
    round_trip_jitter_ns = 800;
    generator_queue_high = 15;
    generator_length_mode = 2;
    generator_on = 1;
    wait_packets(80);
    drain();
    round_trip_ns = 400.0;
    round_trip_jitter_ns = 0;

    // one GPU, one write per epoch, flushes that return at once
    strict_flush_check = 1;
    round_trip_ns = 0.0;
    wait_queue_full(20);
    for (int i = 0; i < 16; i++)
      send(20, 64, 180, 0);
    drain();
    round_trip_ns = 400.0;

    // a lost flush read times out
    csr_write(FLUSH_TIMEOUT, 32'd600);
    wait_update();
    wait_queue_full(21);
    plan_flush(6, 1, 0, -1.0, 0);
    send(21, 64, 180, 1);
    for (int i = 0; i < 5; i++)
      send(21, 64, 180, 0);
    drain();

    // enough epochs on that GPU for every entry to come round twice, so that the lost read's tag is wanted again
    begin
      int errors_before = model.flush_error_records;
      generator_queue_low = 21;
      generator_queue_high = 21;
      generator_length = 64;
      generator_gap_low = 54;
      generator_gap_high = 54;
      generator_needs_room = 1;
      generator_on = 1;
      wait_packets(110);
      drain();
      note($sformatf("%0d of 110 records after the lost read carry flush_error", model.flush_error_records - errors_before));
    end

    // a failed flush read, on another GPU so that the lost read's tag plays no part
    wait_queue_full(25);
    plan_flush(7, 0, 1, -1.0, 0);
    send(25, 64, 180, 1);
    for (int i = 0; i < 5; i++)
      send(25, 64, 180, 0);
    drain();
    strict_flush_check = 0;

    // a packet spanning epochs carries the failure of its first epoch
    csr_write(EPOCH_TIME, 32'd4);
    wait_update();
    wait_queue_full(22);
    plan_flush(1, 0, 1, -1.0, 0);
    send(22, 1500, 200, 1);
    drain();
    send(22, 1500, 200, 0);
    drain();
    csr_write(EPOCH_TIME, 32'h24);
    wait_update();

    // a late completion after its time-out must not release the reused entry
    csr_write(FLUSH_TIMEOUT, 32'd1000);
    wait_update();
    wait_queue_full(23);
    generator_queue_low = 23;
    generator_queue_high = 23;
    generator_length = 64;
    generator_length_mode = 0;
    generator_gap_low = 54;
    generator_gap_high = 54;
    generator_needs_room = 1;
    generator_on = 1;
    requests_before = flush_requests;
    wait (flush_requests >= requests_before + 2);
    plan_flush(4, 0, 0, -1.0, 1);
    @(flush_request_event);
    late_tag = last_flush_tag;
    late_time = last_flush_time;
    note($sformatf("flush tag 0x%03h held past its time-out", late_tag));
    #(1100.0);
    while (reused < 0 && $realtime < late_time + 9000.0) begin
      @(flush_request_event);
      if (last_flush_tag == (late_tag ^ 'h200))
        reused = last_flush_tag;
    end
    if (reused < 0) begin
      fail($sformatf("epoch entry of flush tag 0x%03h not reused with the other generation", late_tag));
    end else begin
      note($sformatf("entry reused with tag 0x%03h; the late completion arrives while it is outstanding", reused));
      foreach (schedule[i]) begin
        if (schedule[i].tag == reused)
          schedule[i].due = last_flush_time + 700.0;
        if (schedule[i].tag == late_tag) begin
          schedule[i].due = last_flush_time + 300.0;
          schedule[i].held = 0;
        end
      end
    end
    #(1200.0);
    drain();

    // every entry times out once, with completions that come after a short time-out
    csr_write(FLUSH_TIMEOUT, 32'd200);
    wait_update();
    wait_queue_full(26);
    for (int i = 0; i < 60; i++)
      plan_flush(3, 0, 0, 320.0, 0);
    generator_queue_low = 26;
    generator_queue_high = 26;
    generator_on = 1;
    wait_packets(60);
    drain();
    if (flush_plans.size() > 0)
      fail($sformatf("bench: only %0d of 60 late completions were used", 60 - flush_plans.size()));
    flush_plans.delete();
    csr_write(FLUSH_TIMEOUT, 32'd1000);
    wait_update();

    // a time-out of 0 acts as 1, so every read times out
    csr_write(FLUSH_TIMEOUT, 32'd0);
    wait_update();
    wait_queue_full(26);
    for (int i = 0; i < 4; i++)
      send(26, 64, 180, 1);
    drain();
    csr_write(FLUSH_TIMEOUT, 32'd1000);
    wait_update();

    // completions that nobody awaits
    begin
      rbs_completion stray = new;
      stray.tag = 10'h3ff;
      stray.due = $realtime;
      if (model.outstanding.exists(stray.tag))
        stray.tag = 10'h1ff;
      schedule.push_back(stray);
    end
    #(20.0);
    wait_queue_full(24);
    send(24, 64, 20);
    @(flush_request_event);
    begin
      rbs_completion twice = new;
      twice.tag = last_flush_tag;
      twice.due = $realtime + 450.0;
      schedule.push_back(twice);
    end
    drain();
    csr_write(FLUSH_TIMEOUT, 32'h1000);
    wait_update();
    if (model.unexpected_events.size() != 2)
      fail($sformatf("bench: %0d unexpected completions delivered, 2 planned", model.unexpected_events.size()));
    if (model.flush_error_events.size() != 2)
      fail($sformatf("bench: %0d failed completions delivered, 2 planned", model.flush_error_events.size()));

    // a read sent after FLUSH_TIMEOUT is lowered does not time out before the lost read ahead of it
    csr_write(FLUSH_TIMEOUT, 32'd1500);
    wait_update();
    wait_queue_full(22);
    wait_queue_full(25);
    plan_flush(1, 1, 0, -1.0, 0);
    send(22, 64, 20, 1);
    @(flush_request_event);
    csr_write(FLUSH_TIMEOUT, 32'd100);
    wait_update();
    plan_flush(7, 0, 0, 500.0, 0);
    send(25, 64, 20, 0);
    drain();
    csr_write(FLUSH_TIMEOUT, 32'h1000);
    wait_update();
  endtask

  task automatic configure_flush();
    for (int q = 20; q < 25; q++)
      queue_gpu[q] = 6;
    queue_gpu[22] = 1;
    queue_gpu[23] = 4;
    queue_gpu[25] = 7;
    queue_gpu[26] = 3;
    buffer_length_low = 4096;
    buffer_length_high = 16384;
  endtask

  task automatic run_buffer_end();
    // a 16 KB buffer filled exactly, then a packet that crosses the end of the next one
    wait_queue_full(30);
    for (int i = 0; i < 10; i++)
      send(30, 1500);
    send(30, 1384);
    send(30, 1500);
    send(30, 9600);
    send(30, 5000);
    drain();

    // back-to-back segments of one queue across buffer ends into other GPUs
    for (int round = 0; round < 12; round++) begin
      int room = 0;
      wait_queue_full(31);
      room = int'(model.queues[31].room());
      while (room > 0) begin
        int length = rng.chance(50) ? 1500 : rng.range(1, 700);
        if (length > room)
          length = room;
        send(31, length);
        room -= length;
      end
      drain();
    end

    // buffers across 4 KB pages at both limits
    for (int setting = 0; setting < 2; setting++) begin
      csr_write(CTRL, setting);
      wait_update();
      wait_queue_full(32);
      for (int i = 0; i < 12; i++)
        send(32, rng.range(100, 2000));
      drain();
    end
    csr_write(CTRL, 32'h0);
    wait_update();

    // tails of one and two bytes that end in the last bytes of a 64-byte block. A pad of four
    // segments before each moves the tail to the next of the four ingress entries.
    wait_queue_full(35);
    begin
      int offset = 0;
      for (int tail = 1; tail <= 2; tail++)
        for (int place = 60; place < 64; place++)
          for (int round = 0; round < 4; round++) begin
            int pad = 192 + ((place - offset) % 64 + 64) % 64;
            if (pad == 192)
              pad = 256;
            send(35, pad);
            send(35, tail);
            offset += pad + tail;
          end
      send(35, 100);
      drain();
    end

    // epoch timer expiring on the cycle of a write
    for (int time_value = 0; time_value <= 8; time_value++) begin
      csr_write(EPOCH_TIME, time_value);
      wait_update();
      wait_queue_full(33);
      wait_queue_full(34);
      for (int i = 0; i < 24; i++)
        send(33 + (i % 2), rng.range(1, 64), rng.range(0, 12));
      drain();
    end
    csr_write(EPOCH_TIME, 32'h24);
    wait_update();
  endtask

  task automatic configure_buffer_end();
    plan_buffer(30, 2, 16384, 0);
    plan_buffer(30, 3, 16384, 2048);
    plan_buffer(30, 4, 4096, 0);
    plan_buffer(30, 5, 16384, 0);
    for (int i = 0; i < 12 * 8; i++)
      plan_buffer(31, i % GPUS, 64 * rng.range(1, 24));
    for (int i = 0; i < 12; i++)
      plan_buffer(32, rng.below(GPUS), 8192, 4096 - 64 * rng.range(1, 6));
    queue_gpu[33] = 0;
    queue_gpu[34] = 1;
    for (int i = 0; i < 4; i++)
      plan_buffer(35, 5, 16384, 0);
    buffer_length_low = 2048;
    buffer_length_high = 16384;
  endtask

  task automatic run_random();
    realtime stop = $realtime + 8000.0;
    generator_length_mode = 1;
    generator_needs_room = 0;
    generator_gap_low = 0;
    generator_gap_high = 6;
    generator_idle_percent = 10;
    generator_on = 1;
    while ($realtime < stop) begin
      #(rng.range(600, 1500));
      case (rng.below(3))
        0: begin
          csr_write(CTRL, rng.below(2));
          wait_update();
        end
        1: begin
          csr_write(EPOCH_TIME, rng.chance(10) ? 255 : rng.range(1, 60));
          wait_update();
        end
        default: ;
      endcase
    end
    drain(40000.0);
    csr_write(CTRL, 32'h0);
  endtask

  task automatic configure_random();
    buffer_length_low = 64;
    buffer_length_high = 16384;
    pw_ready_percent = rng.range(70, 100);
    fl_ready_percent = rng.range(60, 100);
    cr_ready_percent = rng.range(50, 100);
    dreq_ready_percent = rng.range(50, 100);
    gpu_pause_percent = 2;
    round_trip_ns = rng.range(100, 400);
    round_trip_jitter_ns = 400;
    flush_error_permille = 30;
    supply_latency_low = 20;
    supply_latency_high = 600;
  endtask

  task automatic run_flush_stall();
    // packets of 1 to 64 bytes back to back, fl_req_ready low for 250 ns after 1 us, then every write and
    // record must still leave
    generator_on = 1;
    fork
      while (generator_on) begin
        @(rx_tick_event);
        generator_length = rng.range(1, 64);
      end
    join_none
    #(1000.0);
    fl_ready_percent = 0;
    #(250.0);
    fl_ready_percent = 100;
    #(1000.0);
    drain(10000.0);
  endtask

  // AXI4-Lite on scan_clk, which clocks the clk_cfg domain in the test modes
  task automatic scan_tick();
    @(posedge scan_clk);
    #(SKEW);
  endtask

  task automatic scan_csr_write(input logic [11:0] address, input logic [31:0] data);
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
      scan_tick();
      if (address_pending && address_ready) begin
        address_pending = 0;
        csr_awvalid = 1'b0;
      end
      if (data_pending && data_ready) begin
        data_pending = 0;
        csr_wvalid = 1'b0;
      end
      if (++waited > 20) begin
        fail($sformatf("AXI4-Lite write to 0x%03h not accepted on scan_clk", address));
        break;
      end
    end
    waited = 0;
    forever begin
      bit response = csr_bvalid === 1'b1;
      scan_tick();
      if (response)
        break;
      if (++waited > 20) begin
        fail($sformatf("AXI4-Lite write to 0x%03h got no response on scan_clk", address));
        break;
      end
    end
    csr_bready = 1'b0;
  endtask

  task automatic scan_csr_expect(input logic [11:0] address, input logic [31:0] expected);
    int waited = 0;
    csr_arvalid = 1'b1;
    csr_araddr = address;
    forever begin
      bit ready = csr_arready === 1'b1;
      scan_tick();
      if (ready)
        break;
      if (++waited > 20) begin
        fail($sformatf("AXI4-Lite read of 0x%03h not accepted on scan_clk", address));
        break;
      end
    end
    csr_arvalid = 1'b0;
    csr_rready = 1'b1;
    waited = 0;
    forever begin
      bit response = csr_rvalid === 1'b1;
      logic [31:0] value = csr_rdata;
      scan_tick();
      if (response) begin
        if (value !== expected)
          fail($sformatf("register 0x%03h reads 0x%08h on scan_clk, expected 0x%08h", address, value, expected));
        break;
      end
      if (++waited > 20) begin
        fail($sformatf("AXI4-Lite read of 0x%03h got no response on scan_clk", address));
        break;
      end
    end
    csr_rready = 1'b0;
  endtask

  // one capture of two pulses after traffic, with scan_en low throughout so that a netlist's scan
  // flip-flops stay on their functional inputs
  task automatic run_capture();
    logic [575:0] bus = '0;
    logic held_arready = 1'b0;
    logic held_rvalid = 1'b0;
    logic [31:0] held_rdata = '0;
    generator_length_mode = 2;
    generator_on = 1;
    wait_packets(20);
    drain();
    if (rx_desc_tready !== 1'b1)
      fail("bench: rx_desc_tready is low before the capture");

    // the fast domains stop, rst_rx_n reaches the clk_rx domain straight from its pin
    test_two_pulses = 1'b1;
    @(rx_tick_event);
    rdc_held = 1;
    bus = {rng.wide(), 64'(rng.next())};
    rdc_s_data = bus;
    test_mode = 1'b1;
    rst_rx_n = 1'b0;
    @(posedge scan_clk);
    #(20.0);
    if (rx_desc_tready !== 1'b0)
      fail("rx_desc_tready still high after a capture with rst_rx_n asserted");
    if (rdc_n_data !== bus)
      fail("rdc_n_data is not rdc_s_data after a capture of two pulses");

    // the clk_cfg domain runs on scan_clk and ignores clk_cfg
    scan_csr_write(EPOCH_TIME, 32'h5a);
    scan_csr_expect(EPOCH_TIME, 32'h5a);
    scan_clk_held = 1;
    #(SCAN_PERIOD);
    csr_arvalid = 1'b1;
    csr_araddr = CTRL;
    csr_rready = 1'b1;
    held_arready = csr_arready;
    held_rvalid = csr_rvalid;
    held_rdata = csr_rdata;
    repeat (40) begin
      @(cfg_tick_event);
      if (csr_arready !== held_arready || csr_rvalid !== held_rvalid || csr_rdata !== held_rdata) begin
        fail("the AXI4-Lite port moved with clk_cfg while scan_clk was stopped in the capture mode");
        break;
      end
    end
    scan_clk_held = 0;
    scan_csr_expect(CTRL, 32'h0);
    finish_bench();
  endtask

  task automatic run_short();
    generator_length_mode = 2;
    generator_on = 1;
    wait_packets(20);
    drain();
  endtask

  // each reset a quarter period after an edge while every port offers a transfer
  task automatic run_reset_edge();
    bit reading = 1;
    generator_length_mode = 2;
    generator_on = 1;

    // no ready or valid output high while a reset pin is low, checked from 1 ps after the fall
    fork
      forever begin
        @(negedge rst_rx_n);
        #(0.001);
        while (!rst_rx_n) begin
          if ({rx_seg_tready, rx_desc_tready, rx_dreq_valid} !== 3'b000) begin
            fail($sformatf("clk_rx port offers a transfer after rst_rx_n fell (tready %b/%b, rx_dreq_valid %b)",
                           rx_seg_tready, rx_desc_tready, rx_dreq_valid));
            wait (rst_rx_n);
          end
          #(0.01);
        end
      end
      forever begin
        @(negedge rst_pcie_n);
        #(0.001);
        while (!rst_pcie_n) begin
          if ({pw_valid, fl_req_valid, cr_valid} !== 3'b000 || rdc_n_data !== '0) begin
            fail($sformatf("clk_pcie port offers a transfer after rst_pcie_n fell (pw %b, fl_req %b, cr %b, rdc_n_data %s)",
                           pw_valid, fl_req_valid, cr_valid, rdc_n_data === '0 ? "zero" : "not zero"));
            wait (rst_pcie_n);
          end
          #(0.01);
        end
      end
      forever begin
        @(negedge rst_cfg_n);
        #(0.001);
        while (!rst_cfg_n) begin
          if ({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid} !== 5'b00000) begin
            fail($sformatf("AXI4-Lite channel offers a transfer after rst_cfg_n fell (aw %b, w %b, ar %b, b %b, r %b)",
                           csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
            wait (rst_cfg_n);
          end
          #(0.01);
        end
      end
      forever begin
        logic [31:0] value;
        realtime started;
        realtime finished;
        wait (reading);
        csr_read(PACKETS, value, started, finished);
        repeat (3)
          @(cfg_tick_event);
      end
    join_none
    wait_packets(40);

    for (int round = 0; round < 4; round++) begin
      realtime asserted = 0.0;
      int cycles = 0;
      bit address_pending = 1;
      bit data_pending = 1;

      // clk_rx with a segment and a descriptor offered
      wait_packets(8);
      @(rx_tick_event);
      for (int i = 0; i < 2000 && !(seg_ready_sampled && rx_seg_tvalid); i++)
        @(rx_tick_event);
      if (!(seg_ready_sampled && rx_seg_tvalid))
        fail("bench: no segment met rx_seg_tready before the clk_rx reset");
      #(rx_period / 4.0 - SKEW);
      seg_ready_sampled = 0;
      desc_ready_sampled = 0;
      dreq_valid_sampled = 0;
      generator_on = 0;
      fork
        reset_rx(0);
        begin
          #(0.001);
          rx_seg_tvalid = 1'b1;
          rx_desc_tvalid = 1'b1;
          rx_dreq_ready = 1'b1;
        end
      join
      generator_on = 1;

      // clk_pcie with every ready high
      wait_packets(8);
      supply_wait_pcie = 1;
      @(pcie_tick_event);
      for (int i = 0; i < 2000 && !pw_valid_sampled; i++)
        @(pcie_tick_event);
      if (!pw_valid_sampled)
        fail("bench: pw_valid never high before the clk_pcie reset");
      #(PCIE_PERIOD / 4.0 - SKEW);
      pw_valid_sampled = 0;
      fl_valid_sampled = 0;
      cr_valid_sampled = 0;
      rst_pcie_n = 1'b0;
      pw_ready = 1'b1;
      fl_req_ready = 1'b1;
      cr_ready = 1'b1;
      fl_cpl_valid = 1'b0;
      reset_pcie();
      #(100.0);
      supply_wait_pcie = 0;

      // clk_cfg with a write to EPOCH_TIME offered, carried on through the reset
      wait_packets(8);
      reading = 0;
      while (csr_busy)
        @(cfg_tick_event);
      csr_busy = 1;
      @(cfg_tick_event);
      for (int i = 0; i < 2000 && (csr_awready !== 1'b1 || csr_wready !== 1'b1); i++)
        @(cfg_tick_event);
      if (csr_awready !== 1'b1 || csr_wready !== 1'b1)
        fail("bench: csr_awready and csr_wready never high before the clk_cfg reset");
      csr_awvalid = 1'b1;
      csr_awaddr = EPOCH_TIME;
      csr_wvalid = 1'b1;
      csr_wdata = 32'h24;
      csr_wstrb = 4'hf;
      csr_bready = 1'b1;
      #(rx_period / 2.0 - SKEW);
      rst_cfg_n = 1'b0;
      asserted = cfg_edge;
      note("rst_cfg_n asserted");
      forever begin
        bit address_taken;
        bit data_taken;
        bit response;
        #(cfg_edge + 2.0 * rx_period - 0.005 - $realtime);
        address_taken = address_pending && csr_awvalid && csr_awready === 1'b1;
        data_taken = data_pending && csr_wvalid && csr_wready === 1'b1;
        response = !address_pending && !data_pending && csr_bvalid === 1'b1;
        @(cfg_tick_event);
        if (++cycles == RESET_CYCLES) begin
          rst_cfg_n = 1'b1;
          model.cfg_reset(asserted, cfg_edge, 20 * 2 * rx_period);
          note("rst_cfg_n released");
        end
        if (address_taken) begin
          address_pending = 0;
          csr_awvalid = 1'b0;
        end
        if (data_taken) begin
          data_pending = 0;
          csr_wvalid = 1'b0;
        end
        if ((address_taken || data_taken) && !address_pending && !data_pending)
          model.control_written(EPOCH_TIME, 32'h24, 4'hf, cfg_edge);
        if (response)
          break;
        if (cycles > 200) begin
          fail(address_pending || data_pending ? "write to EPOCH_TIME not accepted after rst_cfg_n"
                                               : "write to EPOCH_TIME taken around rst_cfg_n without a response");
          rst_cfg_n = 1'b1;
          break;
        end
      end
      csr_awvalid = 1'b0;
      csr_wvalid = 1'b0;
      csr_bready = 1'b0;
      csr_busy = 0;
      wait_update();
      reading = 1;
    end

    reading = 0;
    wait_packets(20);
    drain();
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 1_000_003 + test.len());
    model = new;
    model.pcie_period_ns = PCIE_PERIOD;
    foreach (queue_gpu[q]) begin
      queue_gpu[q] = -1;
      supply_budget[q] = -1;
      last_descriptor_cycle[q] = -1000;
      busy_until[q] = 0;
      queue_blocked[q] = 0;
      supply_in_packet[q] = 0;
    end
    foreach (next_address[g]) begin
      next_address[g] = (longint'(g) + 1) << 40 | longint'(rng.below(1 << 20)) << 6;
      gpu_pause_until[g] = 0.0;
      gpu_low_run[g] = 0;
    end
    buffer_id_next = rng.below(1 << 16);
    note($sformatf("test %s, seed %0d, clk_rx %0.3f ns", test, seed, rx_period));
    case (test)
      "latency": configure_latency();
      "starvation": configure_starvation();
      "paused_gpu": configure_paused_gpu();
      "flush": configure_flush();
      "buffer_end": configure_buffer_end();
      "random": configure_random();
      "flush_stall": begin buffer_length_high = 4096; buffer_gpu_mask = 8'h07; end
      "reset_pcie": round_trip_ns = 600.0;
      default: ;
    endcase
    start_bench();
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "reset_rx": run_reset_domain("rx");
      "reset_pcie": run_reset_domain("pcie");
      "reset_cfg": run_reset_cfg();
      "reset_cfg_copy": run_reset_cfg_copy();
      "starvation": run_starvation();
      "paused_gpu": run_paused_gpu();
      "flush": run_flush();
      "buffer_end": run_buffer_end();
      "random": run_random();
      "flush_stall": run_flush_stall();
      "capture": run_capture();
      "xcheck": run_short();
      "reset_edge": run_reset_edge();
      default: fail($sformatf("no run named %s", test));
    endcase
    model.check_refill_quiet();
    check_counters();
    finish_bench();
  end

endmodule
