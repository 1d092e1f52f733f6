module elbaite_rbs #(
  parameter int EPOCH_ENTRIES = 18
) (
  input  logic           clk_rx,
  input  logic           clk_pcie,
  input  logic           clk_cfg,
  input  logic           scan_clk,
  input  logic           rst_rx_n,
  input  logic           rst_pcie_n,
  input  logic           rst_cfg_n,

  input  logic           test_mode,
  input  logic           scan_en,
  input  logic           test_two_pulses,
  input  logic [19:0]    scan_in,
  output logic [19:0]    scan_out,

  input  logic           rx_seg_tvalid,
  output logic           rx_seg_tready,
  input  logic [511:0]   rx_seg_tdata,
  input  logic [63:0]    rx_seg_tkeep,
  input  logic [6:0]     rx_seg_tqueue,
  input  logic           rx_seg_tsop,
  input  logic           rx_seg_teop,
  input  logic [13:0]    rx_seg_tlen,

  output logic           rx_dreq_valid,
  input  logic           rx_dreq_ready,
  output logic [6:0]     rx_dreq_queue,
  output logic [2:0]     rx_dreq_count,
  input  logic           rx_desc_tvalid,
  output logic           rx_desc_tready,
  input  logic [6:0]     rx_desc_tqueue,
  input  logic [127:0]   rx_desc_tdata,

  output logic           pw_valid,
  input  logic           pw_ready,
  output logic           pw_sop,
  output logic           pw_eop,
  output logic [127:0]   pw_hdr,
  output logic [511:0]   pw_data,
  output logic [63:0]    pw_be,
  input  logic [7:0]     pw_gpu_ready,

  output logic           fl_req_valid,
  input  logic           fl_req_ready,
  output logic [2:0]     fl_req_gpu,
  output logic [9:0]     fl_req_tag,
  input  logic           fl_cpl_valid,
  input  logic [9:0]     fl_cpl_tag,
  input  logic           fl_cpl_err,

  output logic           cr_valid,
  input  logic           cr_ready,
  output logic [63:0]    cr_data,

  input  logic [575:0]   rdc_s_data,
  output logic [575:0]   rdc_n_data,

  input  logic           csr_awvalid,
  output logic           csr_awready,
  input  logic [11:0]    csr_awaddr,
  input  logic           csr_wvalid,
  output logic           csr_wready,
  input  logic [31:0]    csr_wdata,
  input  logic [3:0]     csr_wstrb,
  output logic           csr_bvalid,
  input  logic           csr_bready,
  output logic [1:0]     csr_bresp,
  input  logic           csr_arvalid,
  output logic           csr_arready,
  input  logic [11:0]    csr_araddr,
  output logic           csr_rvalid,
  input  logic           csr_rready,
  output logic [31:0]    csr_rdata,
  output logic [1:0]     csr_rresp
);

  logic rx_clock;
  logic pcie_clock;
  logic cfg_clock;
  logic rx_rst_n;
  logic pcie_rst_n;
  logic cfg_rst_n;

  // clock controllers and the configuration clock mux
  rbs_clock_controller u_rx_clock (
    .clk_func        (clk_rx),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .test_two_pulses (test_two_pulses),
    .clk_out         (rx_clock)
  );

  rbs_clock_controller u_pcie_clock (
    .clk_func        (clk_pcie),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .test_two_pulses (test_two_pulses),
    .clk_out         (pcie_clock)
  );

  rbs_clock_mux u_cfg_clock (
    .clk_func  (clk_cfg),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  // reset synchronizers
  rbs_reset_sync u_rx_reset (
    .clk        (rx_clock),
    .rst_n      (rst_rx_n),
    .test_mode  (test_mode),
    .rst_n_sync (rx_rst_n)
  );

  rbs_reset_sync u_pcie_reset (
    .clk        (pcie_clock),
    .rst_n      (rst_pcie_n),
    .test_mode  (test_mode),
    .rst_n_sync (pcie_rst_n)
  );

  rbs_reset_sync u_cfg_reset (
    .clk        (cfg_clock),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_rst_n)
  );

  // The ready and valid outputs are registers with a synchronous reset, so
  // each is masked with its domain's reset, which falls at the assertion.
  // No port then accepts a transfer at the first edge in reset.
  logic rx_seg_tready_unmasked;
  logic rx_desc_tready_unmasked;
  logic rx_dreq_valid_unmasked;
  logic pw_valid_unmasked;
  logic fl_req_valid_unmasked;
  logic cr_valid_unmasked;
  logic csr_awready_unmasked;
  logic csr_wready_unmasked;
  logic csr_bvalid_unmasked;
  logic csr_arready_unmasked;
  logic csr_rvalid_unmasked;

  assign rx_seg_tready = rx_seg_tready_unmasked & rx_rst_n;
  assign rx_desc_tready = rx_desc_tready_unmasked & rx_rst_n;
  assign rx_dreq_valid = rx_dreq_valid_unmasked & rx_rst_n;
  assign pw_valid = pw_valid_unmasked & pcie_rst_n;
  assign fl_req_valid = fl_req_valid_unmasked & pcie_rst_n;
  assign cr_valid = cr_valid_unmasked & pcie_rst_n;
  assign csr_awready = csr_awready_unmasked & cfg_rst_n;
  assign csr_wready = csr_wready_unmasked & cfg_rst_n;
  assign csr_bvalid = csr_bvalid_unmasked & cfg_rst_n;
  assign csr_arready = csr_arready_unmasked & cfg_rst_n;
  assign csr_rvalid = csr_rvalid_unmasked & cfg_rst_n;

  // link reset of the crossing path
  logic leader_up;
  logic follower_up;
  logic rx_link_clear;
  logic rx_link_up;
  logic pcie_link_stop;
  logic pcie_link_clear;
  logic pcie_link_up;
  logic pcie_idle;

  rbs_link_leader u_link_leader (
    .clk               (rx_clock),
    .rst_n             (rx_rst_n),
    .follower_up_async (follower_up),
    .leader_up         (leader_up),
    .link_clear        (rx_link_clear),
    .link_up           (rx_link_up)
  );

  rbs_link_follower u_link_follower (
    .clk             (pcie_clock),
    .rst_n           (pcie_rst_n),
    .idle            (pcie_idle),
    .ready           (pcie_loaded),
    .leader_up_async (leader_up),
    .follower_up     (follower_up),
    .link_stop       (pcie_link_stop),
    .link_clear      (pcie_link_clear),
    .link_up         (pcie_link_up)
  );

  // configuration registers and the domain copies
  logic [8:0]  cfg_rx_values;
  logic        cfg_rx_update_req;
  logic [15:0] cfg_pcie_values;
  logic        cfg_pcie_update_req;
  logic        rx_update_ack;
  logic        rx_load_req;
  logic [8:0]  rx_values;
  logic        rx_loaded;
  logic        rx_between;
  logic        pcie_update_ack;
  logic        pcie_load_req;
  logic [15:0] pcie_values;
  logic        pcie_loaded;
  logic        pcie_between;
  logic        rx_running;
  logic        rx_accepting;
  logic [5:0]  rx_packets_gray;
  logic [5:0]  rx_truncated_gray;
  logic [5:0]  rx_dropped_gray;
  logic [5:0]  pcie_flush_errors_gray;
  logic [5:0]  pcie_flush_timeouts_gray;
  logic [5:0]  pcie_unexpected_gray;
  logic [5:0]  pcie_records_gray;

  rbs_config u_config (
    .clk                      (cfg_clock),
    .rst_n                    (cfg_rst_n),
    .csr_awvalid              (csr_awvalid),
    .csr_awready              (csr_awready_unmasked),
    .csr_awaddr               (csr_awaddr),
    .csr_wvalid               (csr_wvalid),
    .csr_wready               (csr_wready_unmasked),
    .csr_wdata                (csr_wdata),
    .csr_wstrb                (csr_wstrb),
    .csr_bvalid               (csr_bvalid_unmasked),
    .csr_bready               (csr_bready),
    .csr_bresp                (csr_bresp),
    .csr_arvalid              (csr_arvalid),
    .csr_arready              (csr_arready_unmasked),
    .csr_araddr               (csr_araddr),
    .csr_rvalid               (csr_rvalid_unmasked),
    .csr_rready               (csr_rready),
    .csr_rdata                (csr_rdata),
    .csr_rresp                (csr_rresp),
    .rx_values                (cfg_rx_values),
    .rx_update_req            (cfg_rx_update_req),
    .rx_update_ack_async      (rx_update_ack),
    .rx_load_req_async        (rx_load_req),
    .pcie_values              (cfg_pcie_values),
    .pcie_update_req          (cfg_pcie_update_req),
    .pcie_update_ack_async    (pcie_update_ack),
    .pcie_load_req_async      (pcie_load_req),
    .rx_accepting_async       (rx_accepting),
    .rx_packets_gray          (rx_packets_gray),
    .rx_truncated_gray        (rx_truncated_gray),
    .rx_dropped_gray          (rx_dropped_gray),
    .pcie_running_async       (pcie_link_up),
    .pcie_flush_errors_gray   (pcie_flush_errors_gray),
    .pcie_flush_timeouts_gray (pcie_flush_timeouts_gray),
    .pcie_unexpected_gray     (pcie_unexpected_gray),
    .pcie_records_gray        (pcie_records_gray)
  );

  // payload_128 clear and an epoch of 36 cycles after reset
  rbs_config_copy #(
    .WIDTH       (9),
    .RESET_VALUE (9'h048)
  ) u_rx_config (
    .clk              (rx_clock),
    .rst_n            (rx_rst_n),
    .between          (rx_between),
    .values_async     (cfg_rx_values),
    .update_req_async (cfg_rx_update_req),
    .update_ack       (rx_update_ack),
    .load_req         (rx_load_req),
    .values           (rx_values),
    .loaded           (rx_loaded)
  );

  // flush time-out of 4,096 cycles after reset
  rbs_config_copy #(
    .WIDTH       (16),
    .RESET_VALUE (16'h1000)
  ) u_pcie_config (
    .clk              (pcie_clock),
    .rst_n            (pcie_rst_n),
    .between          (pcie_between),
    .values_async     (cfg_pcie_values),
    .update_req_async (cfg_pcie_update_req),
    .update_ack       (pcie_update_ack),
    .load_req         (pcie_load_req),
    .values           (pcie_values),
    .loaded           (pcie_loaded)
  );

  // status flag crosses to clk_cfg straight from a flop
  always_ff @(posedge rx_clock) begin
    if (!rx_rst_n) begin
      rx_accepting <= 1'b0;
    end else begin
      rx_accepting <= rx_running;
    end
  end

  // clk_rx side
  logic           stg_wr_en;
  logic [6:0]     stg_wr_line;
  logic [511:0]   stg_wr_data;
  logic [511:0]   stg_wr_mask;
  logic           stg_info_en;
  logic [6:0]     stg_info_line;
  logic [7:0]     stg_info_data;
  logic [7:0]     stg_head;
  logic [7:0]     stg_free_lines;
  logic [7:0]     cq_push;
  logic [63:0]    cq_push_entry;
  logic [7:0][6:0] cq_free;
  logic           epoch_wr_valid;
  logic [13:0]    epoch_wr_data;
  logic           epoch_wr_ready;
  logic           record_wr_valid;
  logic [63:0]    record_wr_data;
  logic           record_wr_ready;
  logic [6:0]     epochs_released_gray;
  logic [9:0]     records_released_gray;

  rbs_rx_path #(
    .EPOCH_ENTRIES (EPOCH_ENTRIES)
  ) u_rx_path (
    .clk                   (rx_clock),
    .rst_n                 (rx_rst_n),
    .cfg_rst_n_async       (cfg_rst_n),
    .scan_en               (scan_en),
    .link_up               (rx_link_up),
    .link_clear            (rx_link_clear),
    .cfg_payload_128       (rx_values[0]),
    .cfg_epoch_time        (rx_values[8:1]),
    .cfg_loaded            (rx_loaded),
    .cfg_between           (rx_between),
    .running               (rx_running),
    .rx_seg_tvalid         (rx_seg_tvalid),
    .rx_seg_tready         (rx_seg_tready_unmasked),
    .rx_seg_tdata          (rx_seg_tdata),
    .rx_seg_tkeep          (rx_seg_tkeep),
    .rx_seg_tqueue         (rx_seg_tqueue),
    .rx_seg_tsop           (rx_seg_tsop),
    .rx_seg_teop           (rx_seg_teop),
    .rx_desc_tvalid        (rx_desc_tvalid),
    .rx_desc_tready        (rx_desc_tready_unmasked),
    .rx_desc_tqueue        (rx_desc_tqueue),
    .rx_desc_tdata         (rx_desc_tdata),
    .rx_dreq_valid         (rx_dreq_valid_unmasked),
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
    .cq_push_entry         (cq_push_entry),
    .cq_free               (cq_free),
    .epoch_wr_valid        (epoch_wr_valid),
    .epoch_wr_data         (epoch_wr_data),
    .epoch_wr_ready        (epoch_wr_ready),
    .record_wr_valid       (record_wr_valid),
    .record_wr_data        (record_wr_data),
    .record_wr_ready       (record_wr_ready),
    .epochs_released_gray  (epochs_released_gray),
    .records_released_gray (records_released_gray),
    .packets_gray          (rx_packets_gray),
    .truncated_gray        (rx_truncated_gray),
    .dropped_gray          (rx_dropped_gray)
  );

  // clk_pcie side and the crossing structures
  rbs_pcie_path #(
    .EPOCH_ENTRIES (EPOCH_ENTRIES)
  ) u_pcie_path (
    .scan_en               (scan_en),
    .clk_rx                (rx_clock),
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
    .clk_pcie              (pcie_clock),
    .pcie_rst_n            (pcie_rst_n),
    .cfg_rst_n_async       (cfg_rst_n),
    .link_stop             (pcie_link_stop),
    .link_clear            (pcie_link_clear),
    .idle                  (pcie_idle),
    .between               (pcie_between),
    .flush_timeout         (pcie_values),
    .pw_valid              (pw_valid_unmasked),
    .pw_ready              (pw_ready),
    .pw_sop                (pw_sop),
    .pw_eop                (pw_eop),
    .pw_hdr                (pw_hdr),
    .pw_data               (pw_data),
    .pw_be                 (pw_be),
    .pw_gpu_ready          (pw_gpu_ready),
    .fl_req_valid          (fl_req_valid_unmasked),
    .fl_req_ready          (fl_req_ready),
    .fl_req_gpu            (fl_req_gpu),
    .fl_req_tag            (fl_req_tag),
    .fl_cpl_valid          (fl_cpl_valid),
    .fl_cpl_tag            (fl_cpl_tag),
    .fl_cpl_err            (fl_cpl_err),
    .cr_valid              (cr_valid_unmasked),
    .cr_ready              (cr_ready),
    .cr_data               (cr_data),
    .records_released_gray (records_released_gray),
    .epochs_released_gray  (epochs_released_gray),
    .flush_errors_gray     (pcie_flush_errors_gray),
    .flush_timeouts_gray   (pcie_flush_timeouts_gray),
    .unexpected_gray       (pcie_unexpected_gray),
    .records_gray          (pcie_records_gray)
  );

  // read-completion pass-through
  rbs_passthrough u_passthrough (
    .clk        (pcie_clock),
    .rst_n      (pcie_rst_n),
    .rdc_s_data (rdc_s_data),
    .rdc_n_data (rdc_n_data)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
