module rbs_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  output logic [8:0]  rx_values,
  output logic        rx_update_req,
  input  logic        rx_update_ack_async,
  input  logic        rx_load_req_async,
  output logic [15:0] pcie_values,
  output logic        pcie_update_req,
  input  logic        pcie_update_ack_async,
  input  logic        pcie_load_req_async,

  input  logic        rx_accepting_async,
  input  logic [5:0]  rx_packets_gray,
  input  logic [5:0]  rx_truncated_gray,
  input  logic [5:0]  rx_dropped_gray,
  input  logic        pcie_running_async,
  input  logic [5:0]  pcie_flush_errors_gray,
  input  logic [5:0]  pcie_flush_timeouts_gray,
  input  logic [5:0]  pcie_unexpected_gray,
  input  logic [5:0]  pcie_records_gray
);

  localparam logic [9:0] ADDR_CTRL           = 10'h000;
  localparam logic [9:0] ADDR_EPOCH_TIME     = 10'h001;
  localparam logic [9:0] ADDR_FLUSH_TIMEOUT  = 10'h002;
  localparam logic [9:0] ADDR_STATUS         = 10'h004;
  localparam logic [9:0] ADDR_PACKETS        = 10'h040;
  localparam logic [9:0] ADDR_TRUNCATED      = 10'h041;
  localparam logic [9:0] ADDR_DROPPED        = 10'h042;
  localparam logic [9:0] ADDR_FLUSH_ERRORS   = 10'h043;
  localparam logic [9:0] ADDR_FLUSH_TIMEOUTS = 10'h044;
  localparam logic [9:0] ADDR_UNEXPECTED     = 10'h045;
  localparam logic [9:0] ADDR_RECORDS        = 10'h046;

  // write channel
  logic        write_addr_held;
  logic        write_data_held;
  logic [9:0]  write_word;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_commit;

  assign write_commit = write_addr_held && write_data_held && !csr_bvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr_held <= 1'b0;
      csr_awready <= 1'b0;
    end else if (csr_awvalid && csr_awready) begin
      write_addr_held <= 1'b1;
      csr_awready <= 1'b0;
    end else if (write_commit) begin
      write_addr_held <= 1'b0;
    end else begin
      csr_awready <= !write_addr_held && !csr_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_awvalid && csr_awready) begin
      write_word <= csr_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data_held <= 1'b0;
      csr_wready <= 1'b0;
    end else if (csr_wvalid && csr_wready) begin
      write_data_held <= 1'b1;
      csr_wready <= 1'b0;
    end else if (write_commit) begin
      write_data_held <= 1'b0;
    end else begin
      csr_wready <= !write_data_held && !csr_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_wvalid && csr_wready) begin
      write_data <= csr_wdata[15:0];
      write_strobe <= csr_wstrb[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_bvalid <= 1'b0;
    end else if (write_commit) begin
      csr_bvalid <= 1'b1;
    end else if (csr_bready) begin
      csr_bvalid <= 1'b0;
    end
  end

  assign csr_bresp = 2'b00;

  // control registers
  logic        payload_128;
  logic [7:0]  epoch_time;
  logic [15:0] flush_timeout;
  logic        rx_changed;
  logic        pcie_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_128 <= 1'b0;
      epoch_time <= 8'h24;
      flush_timeout <= 16'h1000;
    end else if (write_commit) begin
      if (write_word == ADDR_CTRL && write_strobe[0]) begin
        payload_128 <= write_data[0];
      end
      if (write_word == ADDR_EPOCH_TIME && write_strobe[0]) begin
        epoch_time <= write_data[7:0];
      end
      if (write_word == ADDR_FLUSH_TIMEOUT && write_strobe[0]) begin
        flush_timeout[7:0] <= write_data[7:0];
      end
      if (write_word == ADDR_FLUSH_TIMEOUT && write_strobe[1]) begin
        flush_timeout[15:8] <= write_data[15:8];
      end
    end
  end

  assign rx_changed = write_commit && (write_word == ADDR_CTRL || write_word == ADDR_EPOCH_TIME);
  assign pcie_changed = write_commit && write_word == ADDR_FLUSH_TIMEOUT;

  // publish to the fast domains
  logic rx_ack_seen;
  logic rx_load_seen;
  logic rx_dirty;
  logic pcie_ack_seen;
  logic pcie_load_seen;
  logic pcie_dirty;

  rbs_sync_cell #(.WIDTH(4)) u_handshake_sync (
    .clk (clk),
    .d   ({rx_update_ack_async, rx_load_req_async, pcie_update_ack_async, pcie_load_req_async}),
    .q   ({rx_ack_seen, rx_load_seen, pcie_ack_seen, pcie_load_seen})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_dirty <= 1'b0;
      rx_update_req <= 1'b0;
    end else if (!rx_update_req && !rx_ack_seen && (rx_dirty || rx_load_seen)) begin
      rx_dirty <= rx_changed;
      rx_update_req <= 1'b1;
    end else begin
      rx_dirty <= rx_dirty || rx_changed;
      rx_update_req <= rx_update_req && !rx_ack_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcie_dirty <= 1'b0;
      pcie_update_req <= 1'b0;
    end else if (!pcie_update_req && !pcie_ack_seen && (pcie_dirty || pcie_load_seen)) begin
      pcie_dirty <= pcie_changed;
      pcie_update_req <= 1'b1;
    end else begin
      pcie_dirty <= pcie_dirty || pcie_changed;
      pcie_update_req <= pcie_update_req && !pcie_ack_seen;
    end
  end

  // The published values have no reset, because a reset of this side must not
  // change what a fast domain may still be loading. They follow the registers
  // while no request is up. A write only marks its copy dirty, and the request
  // rises from that flag a cycle later, once the registers hold the written
  // value.
  always_ff @(posedge clk) begin
    if (rst_n && !rx_update_req) begin
      rx_values <= {epoch_time, payload_128};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !pcie_update_req) begin
      pcie_values <= flush_timeout;
    end
  end

  // status
  logic rx_accepting;
  logic pcie_running;

  rbs_sync_cell #(.WIDTH(2)) u_status_sync (
    .clk (clk),
    .d   ({rx_accepting_async, pcie_running_async}),
    .q   ({rx_accepting, pcie_running})
  );

  // The fast domains restart their Gray counts only inside a reset of this
  // side, and a restart can still be in flight just after it, so counting
  // begins eight cycles after the reset.
  logic [3:0] settle;
  logic       counting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settle[3]) begin
      settle <= settle + 4'd1;
    end
  end

  assign counting = settle[3];

  // event counters
  logic [31:0] packets;
  logic [31:0] truncated;
  logic [31:0] dropped;
  logic [31:0] flush_errors;
  logic [31:0] flush_timeouts;
  logic [31:0] unexpected;
  logic [31:0] records;

  rbs_event_total u_packets (
    .clk            (clk),
    .rst_n          (rst_n),
    .gray_async     (rx_packets_gray),
    .counting       (counting),
    .total          (packets)
  );

  rbs_event_total u_truncated (
    .clk            (clk),
    .rst_n          (rst_n),
    .gray_async     (rx_truncated_gray),
    .counting       (counting),
    .total          (truncated)
  );

  rbs_event_total u_dropped (
    .clk            (clk),
    .rst_n          (rst_n),
    .gray_async     (rx_dropped_gray),
    .counting       (counting),
    .total          (dropped)
  );

  rbs_event_total u_flush_errors (
    .clk            (clk),
    .rst_n          (rst_n),
    .gray_async     (pcie_flush_errors_gray),
    .counting       (counting),
    .total          (flush_errors)
  );

  rbs_event_total u_flush_timeouts (
    .clk            (clk),
    .rst_n          (rst_n),
    .gray_async     (pcie_flush_timeouts_gray),
    .counting       (counting),
    .total          (flush_timeouts)
  );

  rbs_event_total u_unexpected (
    .clk            (clk),
    .rst_n          (rst_n),
    .gray_async     (pcie_unexpected_gray),
    .counting       (counting),
    .total          (unexpected)
  );

  rbs_event_total u_records (
    .clk            (clk),
    .rst_n          (rst_n),
    .gray_async     (pcie_records_gray),
    .counting       (counting),
    .total          (records)
  );

  // read channel
  logic       read_pending;
  logic [9:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_arready <= 1'b0;
      read_pending <= 1'b0;
    end else if (csr_arvalid && csr_arready) begin
      csr_arready <= 1'b0;
      read_pending <= 1'b1;
    end else if (read_pending) begin
      read_pending <= 1'b0;
    end else begin
      csr_arready <= !csr_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_arvalid && csr_arready) begin
      read_word <= csr_araddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_rvalid <= 1'b0;
    end else if (read_pending) begin
      csr_rvalid <= 1'b1;
    end else if (csr_rready) begin
      csr_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      case (read_word)
        ADDR_CTRL:           csr_rdata <= {31'd0, payload_128};
        ADDR_EPOCH_TIME:     csr_rdata <= {24'd0, epoch_time};
        ADDR_FLUSH_TIMEOUT:  csr_rdata <= {16'd0, flush_timeout};
        ADDR_STATUS:         csr_rdata <= {29'd0, rx_update_req || rx_dirty || pcie_update_req || pcie_dirty, pcie_running, rx_accepting};
        ADDR_PACKETS:        csr_rdata <= packets;
        ADDR_TRUNCATED:      csr_rdata <= truncated;
        ADDR_DROPPED:        csr_rdata <= dropped;
        ADDR_FLUSH_ERRORS:   csr_rdata <= flush_errors;
        ADDR_FLUSH_TIMEOUTS: csr_rdata <= flush_timeouts;
        ADDR_UNEXPECTED:     csr_rdata <= unexpected;
        ADDR_RECORDS:        csr_rdata <= records;
        default:             csr_rdata <= 32'd0;
      endcase
    end
  end

  assign csr_rresp = 2'b00;

  // handshake checks
  rx_request_after_ack_low : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(rx_update_req) |-> !$past(rx_ack_seen));
  pcie_request_after_ack_low : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(pcie_update_req) |-> !$past(pcie_ack_seen));
  rx_values_held : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rx_update_req) |-> $stable(rx_values));
  pcie_values_held : assert property (@(posedge clk) disable iff (!rst_n)
    $past(pcie_update_req) |-> $stable(pcie_values));

endmodule
