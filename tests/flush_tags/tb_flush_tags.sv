module tb_flush_tags;
  timeunit 1ns;
  timeprecision 1ps;

  import rbs_model_pkg::*;
  import rbs_bench_pkg::*;

  parameter int EPOCH_ENTRIES = 16;

  localparam real RX_PERIOD = 0.833;
  localparam real PCIE_PERIOD = 1.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real SKEW = 0.1;
  localparam real ROUND_TRIP = 400.0;
  localparam int DESCRIPTOR_GUARD = 24;
  localparam int EPOCH_GAP = 60;
  localparam int RESET_CYCLES = 32;
  localparam int TIMEOUT_CYCLES = 'h800;

  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] FLUSH_TIMEOUT = 12'h008;
  localparam logic [11:0] FLUSH_TIMEOUTS = 12'h110;
  localparam logic [11:0] UNEXPECTED = 12'h114;

  // ports
  logic clk_rx = 1'b0;
  logic clk_pcie = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_pcie_n = 1'b0;
  logic rst_cfg_n = 1'b0;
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

  logic [575:0] rdc_n_data;

  logic csr_awvalid = 1'b0;
  logic csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic csr_wvalid = 1'b0;
  logic csr_wready;
  logic [31:0] csr_wdata = '0;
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

  elbaite_rbs #(
    .EPOCH_ENTRIES(EPOCH_ENTRIES)
  ) dut (
    .clk_rx(clk_rx),
    .clk_pcie(clk_pcie),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_rx_n(rst_rx_n),
    .rst_pcie_n(rst_pcie_n),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .test_two_pulses(1'b0),
    .scan_in(20'h0),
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
    .rdc_s_data(576'h0),
    .rdc_n_data(rdc_n_data),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(4'hf),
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

  typedef struct {
    int queue;
    realtime sop_time;
    realtime write_end;
    int expect_flush_error;
  } packet_t;

  typedef struct {
    int tag;
    int gpu;
    realtime request_time;
    realtime deadline;
    bit done;
    realtime done_time;
    bit error;
    bit cut;
    bit held;
    realtime due;
  } read_t;

  string case_name = "";
  rbs_random rng;
  event rx_tick_event;
  event pcie_tick_event;
  event cfg_tick_event;
  realtime rx_edge = 0.0;
  realtime pcie_edge = 0.0;
  longint rx_cycle = 0;

  // clk_rx side
  packet_t to_send[$];
  int send_gap = 0;
  int idle_cycles = 0;
  bit seg_ready_sampled = 0;
  bit desc_ready_sampled = 0;
  bit dreq_valid_sampled = 0;
  logic [6:0] dreq_queue_sampled = '0;
  logic [2:0] dreq_count_sampled = '0;
  int owed[$];
  int delivered[QUEUES];
  longint delivered_cycle[QUEUES];
  longint next_address[GPUS];
  int buffer_id = 0;
  longint release_cycle = -1;
  bit rx_up = 0;

  // clk_pcie side and what the bench has seen
  packet_t pending[$];
  read_t reads[$];
  int hold_gpu[$];
  bit pw_valid_sampled = 0;
  bit pw_sop_sampled = 0;
  bit pw_eop_sampled = 0;
  logic [127:0] pw_hdr_sampled = '0;
  int write_queue = -1;
  bit write_last = 0;
  bit fl_valid_sampled = 0;
  logic [2:0] fl_gpu_sampled = '0;
  logic [9:0] fl_tag_sampled = '0;
  bit cr_valid_sampled = 0;
  logic [63:0] cr_data_sampled = '0;
  int records_seen = 0;

  bit csr_busy = 0;

  // clocks, with clk_cfg rising on every other clk_rx rising edge
  initial
    forever begin
      clk_rx = 1'b1;
      clk_cfg = ~clk_cfg;
      #(0.416);
      clk_rx = 1'b0;
      #(RX_PERIOD - 0.416);
    end

  initial begin
    #(0.311);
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
      scan_clk = ~scan_clk;
    end

  // every port is driven and sampled SKEW after its clock edge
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
      #(SKEW);
      pcie_tick();
      ->pcie_tick_event;
    end

  initial
    forever begin
      @(posedge clk_cfg);
      #(SKEW);
      ->cfg_tick_event;
    end

  // clk_rx side

  function automatic logic [127:0] descriptor(int queue);
    int gpu = queue % GPUS;
    logic [127:0] data = {rng.next(), rng.next()};
    data[47:0] = 48'(next_address[gpu]);
    data[62:48] = 15'(16384);
    data[65:63] = 3'(gpu);
    data[81:66] = 16'(buffer_id);
    next_address[gpu] += 16384;
    buffer_id++;
    return data;
  endfunction

  function automatic void present_packet();
    packet_t packet = to_send[0];
    logic [511:0] data = rng.wide();
    rx_seg_tvalid = 1'b1;
    rx_seg_tdata = data;
    rx_seg_tkeep = '1;
    rx_seg_tqueue = 7'(packet.queue);
    rx_seg_tsop = 1'b1;
    rx_seg_teop = 1'b1;
    rx_seg_tlen = 14'd64;
  endfunction

  function automatic void rx_tick();
    bit seg_done = rx_seg_tvalid && seg_ready_sampled;
    bit desc_done = rx_desc_tvalid && desc_ready_sampled;

    // transfers at this edge
    if (seg_done) begin
      packet_t packet = to_send.pop_front();
      packet.sop_time = rx_edge;
      packet.write_end = -1.0;
      pending.push_back(packet);
      idle_cycles = 0;
    end
    if (desc_done) begin
      delivered[rx_desc_tqueue]++;
      delivered_cycle[rx_desc_tqueue] = rx_cycle;
    end
    if (dreq_valid_sampled && rx_dreq_ready)
      for (int i = 0; i < int'(dreq_count_sampled); i++)
        owed.push_back(int'(dreq_queue_sampled));
    if (release_cycle == rx_cycle) begin
      rst_rx_n = 1'b1;
      release_cycle = -1;
    end

    // outputs after this edge
    seg_ready_sampled = rx_seg_tready === 1'b1;
    desc_ready_sampled = rx_desc_tready === 1'b1;
    dreq_valid_sampled = rx_dreq_valid === 1'b1;
    dreq_queue_sampled = rx_dreq_queue;
    dreq_count_sampled = rx_dreq_count;
    if (seg_ready_sampled)
      rx_up = 1;
    if (!rst_rx_n)
      rx_up = 0;

    // inputs for the next edge
    rx_dreq_ready = rst_rx_n;
    if (!rst_rx_n) begin
      rx_seg_tvalid = 1'b0;
      rx_desc_tvalid = 1'b0;
      owed.delete();
      return;
    end
    if (!(rx_desc_tvalid && !desc_done)) begin
      rx_desc_tvalid = 1'b0;
      if (owed.size() > 0) begin
        int queue = owed.pop_front();
        rx_desc_tvalid = 1'b1;
        rx_desc_tqueue = 7'(queue);
        rx_desc_tdata = descriptor(queue);
      end
    end
    if (!(rx_seg_tvalid && !seg_done)) begin
      rx_seg_tvalid = 1'b0;
      rx_seg_tsop = 1'b0;
      rx_seg_teop = 1'b0;
      idle_cycles++;
      if (to_send.size() > 0 && idle_cycles > send_gap)
        present_packet();
    end
  endfunction

  // clk_pcie side

  function automatic int find_read(int tag);
    foreach (reads[i])
      if (reads[i].tag == tag && !reads[i].done)
        return i;
    return -1;
  endfunction

  function automatic bit timed_out(read_t read, realtime now);
    if (read.cut || read.deadline >= now)
      return 0;
    return !read.done || read.done_time > read.deadline;
  endfunction

  function automatic bit failed_since(realtime start, realtime now);
    foreach (reads[i]) begin
      if (reads[i].request_time <= start)
        continue;
      if (reads[i].done && reads[i].error && reads[i].done_time < now)
        return 1;
      if (timed_out(reads[i], now + 4.0))
        return 1;
    end
    return 0;
  endfunction

  // a tag is out from the transfer of its read to its completion
  function automatic bit out_between(int tag, realtime from, realtime upto);
    foreach (reads[i])
      if (reads[i].tag == tag && reads[i].request_time <= upto && (!reads[i].done || reads[i].done_time > from))
        return 1;
    return 0;
  endfunction

  function automatic string tags_out(int gpu, realtime from, realtime upto);
    string text = "";
    foreach (reads[i])
      if (reads[i].gpu == gpu && reads[i].request_time <= upto && (!reads[i].done || reads[i].done_time > from))
        text = {text, $sformatf(" 0x%03h", reads[i].tag)};
    return text == "" ? " none" : text;
  endfunction

  function automatic void check_record(logic [63:0] data);
    packet_t packet;
    int queue = int'(data[6:0]);
    int sequence_number = int'(data[63:54]);
    bit flush_error = data[52];
    int gpu = 0;
    bit flushed = 0;
    bit both = 0;
    records_seen++;
    if (pending.size() == 0) begin
      fail($sformatf("record of queue %0d, sequence %0d, with no packet waiting for one", queue, sequence_number));
      return;
    end
    packet = pending.pop_front();
    note($sformatf("record of queue %0d, sequence %0d, flush_error %0d", queue, sequence_number, flush_error));
    if (queue != packet.queue || data[51]) begin
      fail($sformatf("record of queue %0d, truncated %0d; expected queue %0d, not truncated", queue, data[51], packet.queue));
      return;
    end
    if (packet.write_end < 0.0) begin
      fail($sformatf("record of queue %0d, sequence %0d, released before its write ended", queue, sequence_number));
      return;
    end

    // the flush read of the packet's GPU, or else a marker that failed at once
    gpu = queue % GPUS;
    foreach (reads[i])
      if (reads[i].gpu == gpu && reads[i].request_time > packet.write_end)
        flushed = 1;
    for (int entry = 0; entry < EPOCH_ENTRIES; entry++)
      if (out_between(entry << 3 | gpu, packet.write_end, pcie_edge)
          && out_between(1 << 9 | entry << 3 | gpu, packet.write_end, pcie_edge))
        both = 1;
    if (!flushed && !both)
      fail($sformatf("record of queue %0d, sequence %0d: no flush read for GPU %0d after its write, so its marker failed at once with only one generation out (tags out for GPU %0d:%s)",
                     queue, sequence_number, gpu, gpu, tags_out(gpu, packet.write_end, pcie_edge)));

    if (flush_error && !failed_since(packet.sop_time, pcie_edge))
      fail($sformatf("record of queue %0d, sequence %0d, has flush_error, but no flush read since its packet started failed",
                     queue, sequence_number));
    if (packet.expect_flush_error >= 0 && flush_error != packet.expect_flush_error[0])
      fail($sformatf("record of queue %0d, sequence %0d, has flush_error = %0d, expected %0d", queue, sequence_number,
                     flush_error, packet.expect_flush_error));
  endfunction

  function automatic void write_ended(int queue);
    foreach (pending[i])
      if (pending[i].queue == queue && pending[i].write_end < 0.0) begin
        pending[i].write_end = pcie_edge;
        return;
      end
  endfunction

  function automatic void flush_transferred(int gpu, int tag);
    read_t read;
    if (find_read(tag) >= 0)
      fail($sformatf("flush tag 0x%03h sent again while its read is outstanding", tag));
    read.tag = tag;
    read.gpu = gpu;
    read.request_time = pcie_edge;
    read.deadline = pcie_edge + TIMEOUT_CYCLES * PCIE_PERIOD;
    read.done = 0;
    read.error = 0;
    read.cut = 0;
    read.held = 0;
    read.due = pcie_edge + ROUND_TRIP;
    foreach (hold_gpu[i])
      if (hold_gpu[i] == gpu) begin
        read.held = 1;
        hold_gpu.delete(i);
        break;
      end
    if (read.held)
      note($sformatf("flush read to GPU %0d, tag 0x%03h, completion held", gpu, tag));
    else
      note($sformatf("flush read to GPU %0d, tag 0x%03h", gpu, tag));
    reads.push_back(read);
  endfunction

  function automatic void pcie_tick();
    int best = -1;

    // transfers at this edge
    if (pw_valid_sampled && pw_ready) begin
      if (pw_sop_sampled) begin
        write_queue = int'(pw_hdr_sampled[66:60]);
        write_last = pw_hdr_sampled[67];
      end
      if (pw_eop_sampled && write_last)
        write_ended(write_queue);
    end
    if (fl_valid_sampled && fl_req_ready)
      flush_transferred(int'(fl_gpu_sampled), int'(fl_tag_sampled));
    if (fl_cpl_valid) begin
      int index = find_read(int'(fl_cpl_tag));
      if (index >= 0) begin
        reads[index].done = 1;
        reads[index].done_time = pcie_edge;
        reads[index].error = fl_cpl_err;
      end
    end
    if (cr_valid_sampled && cr_ready)
      check_record(cr_data_sampled);

    // outputs after this edge
    pw_valid_sampled = pw_valid === 1'b1;
    pw_sop_sampled = pw_sop === 1'b1;
    pw_eop_sampled = pw_eop === 1'b1;
    pw_hdr_sampled = pw_hdr;
    fl_valid_sampled = fl_req_valid === 1'b1;
    fl_gpu_sampled = fl_req_gpu;
    fl_tag_sampled = fl_req_tag;
    cr_valid_sampled = cr_valid === 1'b1;
    cr_data_sampled = cr_data;

    // inputs for the next edge
    pw_ready = rst_pcie_n;
    fl_req_ready = rst_pcie_n;
    cr_ready = rst_pcie_n;
    fl_cpl_valid = 1'b0;
    foreach (reads[i])
      if (!reads[i].done && !reads[i].held && reads[i].due <= $realtime && (best < 0 || reads[i].due < reads[best].due))
        best = i;
    if (best >= 0) begin
      fl_cpl_valid = 1'b1;
      fl_cpl_tag = 10'(reads[best].tag);
      fl_cpl_err = 1'b0;
      reads[best].due = 1.0e12;
    end
  endfunction

  // configuration port

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    bit address_pending = 1;
    bit data_pending = 1;
    @(cfg_tick_event);
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_bready = 1'b1;
    while (address_pending || data_pending) begin
      bit address_ready = csr_awready === 1'b1;
      bit data_ready = csr_wready === 1'b1;
      @(cfg_tick_event);
      if (address_ready) begin
        address_pending = 0;
        csr_awvalid = 1'b0;
      end
      if (data_ready) begin
        data_pending = 0;
        csr_wvalid = 1'b0;
      end
      if (++waited > 2000) begin
        fail($sformatf("AXI4-Lite write to 0x%03h not accepted", address));
        return;
      end
    end
    forever begin
      bit response = csr_bvalid === 1'b1;
      @(cfg_tick_event);
      if (response)
        break;
      if (++waited > 4000) begin
        fail($sformatf("AXI4-Lite write to 0x%03h got no response", address));
        break;
      end
    end
    csr_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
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
    csr_arvalid = 1'b0;
    csr_rready = 1'b1;
    data = '0;
    forever begin
      bit response = csr_rvalid === 1'b1;
      logic [31:0] value = csr_rdata;
      @(cfg_tick_event);
      if (response) begin
        data = value;
        break;
      end
      if (++waited > 4000) begin
        fail($sformatf("AXI4-Lite read of 0x%03h got no response", address));
        break;
      end
    end
    csr_rready = 1'b0;
  endtask

  // steps

  task automatic start();
    logic [31:0] value = '0;
    repeat (12)
      @(rx_tick_event);
    rst_cfg_n = 1'b1;
    rst_pcie_n = 1'b1;
    @(rx_tick_event);
    rst_rx_n = 1'b1;
    csr_write(FLUSH_TIMEOUT, TIMEOUT_CYCLES);
    for (int i = 0; i < 400; i++) begin
      csr_read(STATUS, value);
      if (!value[2])
        break;
    end
    if (value[2])
      fail("bench: FLUSH_TIMEOUT never reached the clk_pcie side");
    wait_rx_up();
  endtask

  task automatic wait_rx_up();
    realtime limit = $realtime + 5000.0;
    while (!rx_up && $realtime < limit)
      @(rx_tick_event);
    if (!rx_up)
      fail("bench: rx_seg_tready never rose after reset");
  endtask

  task automatic wait_buffers(int queue);
    realtime limit = $realtime + 5000.0;
    while ((delivered[queue] < SLOTS || rx_cycle - delivered_cycle[queue] < DESCRIPTOR_GUARD) && $realtime < limit)
      @(rx_tick_event);
    if (delivered[queue] < SLOTS)
      fail($sformatf("bench: queue %0d got %0d of its four descriptors", queue, delivered[queue]));
  endtask

  function automatic void send(int queue, int expect_flush_error);
    packet_t packet;
    packet.queue = queue;
    packet.sop_time = 0.0;
    packet.write_end = -1.0;
    packet.expect_flush_error = expect_flush_error;
    to_send.push_back(packet);
  endfunction

  task automatic wait_sent(realtime limit_ns);
    realtime limit = $realtime + limit_ns;
    while (to_send.size() > 0 && $realtime < limit)
      @(rx_tick_event);
    if (to_send.size() > 0)
      fail($sformatf("bench: %0d packets not accepted", to_send.size()));
  endtask

  // returns the index of the first read to the GPU after the given time; a negative tag takes any
  task automatic wait_read(input int gpu, input realtime after, input int tag, output int index);
    realtime limit = $realtime + 5000.0;
    index = -1;
    while (index < 0 && $realtime < limit) begin
      @(pcie_tick_event);
      foreach (reads[i])
        if (reads[i].gpu == gpu && reads[i].request_time > after) begin
          index = i;
          break;
        end
    end
    if (index < 0)
      fail($sformatf("bench: no flush read to GPU %0d", gpu));
    else if (tag >= 0 && reads[index].tag != tag)
      fail($sformatf("bench: flush read to GPU %0d has tag 0x%03h, the case needs 0x%03h", gpu, reads[index].tag, tag));
  endtask

  task automatic wait_records(int count, realtime limit_ns);
    realtime limit = $realtime + limit_ns;
    while (records_seen < count && $realtime < limit)
      @(pcie_tick_event);
    if (records_seen < count)
      fail($sformatf("bench: %0d of %0d records seen", records_seen, count));
  endtask

  // called at a clk_rx tick: reads still awaited are no longer awaited by the block, and every record not yet
  // released is lost
  task automatic reset_rx();
    rst_rx_n = 1'b0;
    rx_seg_tvalid = 1'b0;
    rx_desc_tvalid = 1'b0;
    rx_up = 0;
    foreach (reads[i])
      if (!reads[i].done && !timed_out(reads[i], $realtime))
        reads[i].cut = 1;
    pending.delete();
    to_send.delete();
    foreach (delivered[q])
      delivered[q] = 0;
    note("rst_rx_n asserted");
    release_cycle = rx_cycle + RESET_CYCLES;
    wait (release_cycle < 0);
    note("rst_rx_n released");
  endtask

  function automatic void complete_now(int index);
    reads[index].held = 0;
    reads[index].due = $realtime;
  endfunction

  task automatic check_counters();
    logic [31:0] value = '0;
    int expected = 0;
    #(500.0);
    foreach (reads[i])
      if (timed_out(reads[i], $realtime))
        expected++;
    csr_read(FLUSH_TIMEOUTS, value);
    note($sformatf("FLUSH_TIMEOUTS = %0d", value));
    if (value != expected)
      fail($sformatf("FLUSH_TIMEOUTS reads %0d, expected %0d", value, expected));
    csr_read(UNEXPECTED, value);
    note($sformatf("UNEXPECTED = %0d", value));
    if (value != 0)
      fail($sformatf("UNEXPECTED reads %0d, expected 0", value));
  endtask

  // cases

  // a read of entry 0 times out while the entry waits on a write to a paused GPU, and the reset clears
  // the entry with no read awaited. The first marker after the reset finds the timed-out tag busy.
  task automatic case_one_generation();
    int first = -1;
    int second = -1;
    realtime reset_time = 0.0;
    wait_buffers(8);
    wait_buffers(9);
    pw_gpu_ready[1] = 1'b0;

    // one epoch on entry 0 writes GPU 0 and paused GPU 1
    hold_gpu.push_back(0);
    send(8, -1);
    send(9, -1);
    wait_sent(2000.0);
    wait_read(0, 0.0, 10'h000, first);
    if (first < 0)
      return;
    while ($realtime < reads[first].deadline + 100.0)
      @(pcie_tick_event);
    if (!timed_out(reads[first], $realtime))
      fail("bench: flush read 0x000 has not timed out");
    if (records_seen != 0)
      fail("bench: the epoch of entry 0 was released before the reset");

    // reset with GPU 1 still paused, so that its write is lost
    @(rx_tick_event);
    reset_time = $realtime;
    reset_rx();
    wait_rx_up();
    pw_gpu_ready[1] = 1'b1;
    wait_buffers(8);
    send(8, 0);
    wait_sent(2000.0);
    wait_records(1, 4000.0);
    complete_now(first);
    foreach (reads[i])
      if (reads[i].gpu == 0 && reads[i].request_time > reset_time)
        second = i;
    note(second < 0 ? "no flush read to GPU 0 after the reset" : $sformatf("flush read 0x%03h after the reset", reads[second].tag));
    check_counters();
  endtask

  // entry 0 is released after its read 0x000 to GPU 0 times out. Its next read, to GPU 1, is cut off by the
  // reset while 0x000 is still busy. 0x000 returns before the clk_rx side comes back, and the first marker
  // after the reset, to GPU 1, must not fail on the cut read's tag. The tag of the cut read is whatever the
  // generation rule gives (0x201 with one generation per entry, 0x001 with one per entry and GPU).
  task automatic case_cut_read();
    int first = -1;
    int cut = -1;
    wait_buffers(8);
    wait_buffers(9);
    wait_buffers(10);

    // entry 0 fails on a time-out, then every other entry once on GPU 2
    hold_gpu.push_back(0);
    send_gap = EPOCH_GAP;
    send(8, 1);
    for (int i = 1; i < EPOCH_ENTRIES; i++)
      send(10, 0);
    wait_sent(4000.0);
    wait_read(0, 0.0, 10'h000, first);
    if (first < 0)
      return;

    // entry 0 comes round on GPU 1
    hold_gpu.push_back(1);
    send(9, -1);
    wait_sent(5000.0);
    wait_read(1, 0.0, -1, cut);
    if (cut < 0)
      return;
    note($sformatf("flush read 0x%03h to GPU 1 held across the reset", reads[cut].tag));
    wait_records(EPOCH_ENTRIES, 2000.0);
    #(100.0);
    if (!timed_out(reads[first], $realtime))
      fail("bench: flush read 0x000 has not timed out");

    // reset with both held, then 0x000 returns before rx_seg_tready rises
    @(rx_tick_event);
    reset_rx();
    complete_now(first);
    wait_rx_up();
    if (!reads[first].done)
      fail("bench: the completion of 0x000 came after rx_seg_tready rose");
    send_gap = 0;
    wait_buffers(9);
    send(9, 0);
    wait_sent(2000.0);
    wait_records(EPOCH_ENTRIES + 1, 4000.0);
    if ($realtime >= reads[cut].deadline)
      fail($sformatf("bench: flush read 0x%03h was held past its time-out", reads[cut].tag));
    complete_now(cut);
    check_counters();
  endtask

  // the same on one GPU: entry 0's read 0x001 to GPU 1 times out, and the entry's next read to GPU 1 takes
  // the other generation, 0x201, which the reset cuts off. 0x001 returns before the clk_rx side comes back,
  // so the first marker after the reset, to GPU 1, has a free tag of one generation and must not fail.
  task automatic case_cut_read_one_gpu();
    int first = -1;
    int cut = -1;
    wait_buffers(9);
    wait_buffers(10);

    // entry 0 fails on a time-out on GPU 1, then every other entry once on GPU 2
    hold_gpu.push_back(1);
    send_gap = EPOCH_GAP;
    send(9, 1);
    for (int i = 1; i < EPOCH_ENTRIES; i++)
      send(10, 0);
    wait_sent(4000.0);
    wait_read(1, 0.0, 10'h001, first);
    if (first < 0)
      return;

    // entry 0 comes round on GPU 1 with the other generation
    hold_gpu.push_back(1);
    send(9, -1);
    wait_sent(5000.0);
    wait_read(1, reads[first].request_time, 10'h201, cut);
    if (cut < 0)
      return;
    wait_records(EPOCH_ENTRIES, 2000.0);
    #(100.0);
    if (!timed_out(reads[first], $realtime))
      fail("bench: flush read 0x001 has not timed out");

    // reset with both held, then 0x001 returns before rx_seg_tready rises
    @(rx_tick_event);
    reset_rx();
    complete_now(first);
    wait_rx_up();
    if (!reads[first].done)
      fail("bench: the completion of 0x001 came after rx_seg_tready rose");
    send_gap = 0;
    wait_buffers(9);
    send(9, 0);
    wait_sent(2000.0);
    wait_records(EPOCH_ENTRIES + 1, 4000.0);
    if ($realtime >= reads[cut].deadline)
      fail("bench: flush read 0x201 was held past its time-out");
    complete_now(cut);
    check_counters();
  endtask

  // main

  initial begin
    void'($value$plusargs("case=%s", case_name));
    rng = new(longint'(case_name.len()) + 7);
    foreach (delivered[q]) begin
      delivered[q] = 0;
      delivered_cycle[q] = 0;
    end
    foreach (next_address[g])
      next_address[g] = (longint'(g) + 1) << 40;
    note($sformatf("case %s, EPOCH_ENTRIES %0d", case_name, EPOCH_ENTRIES));
    start();
    case (case_name)
      "one_generation": case_one_generation();
      "cut_read": case_cut_read();
      "cut_read_one_gpu": case_cut_read_one_gpu();
      default: fail($sformatf("bench: no case named %s", case_name));
    endcase
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  initial begin
    #(30000.0);
    fail("bench: case still going after 30 us");
    $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
