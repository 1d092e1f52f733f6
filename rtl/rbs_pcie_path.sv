module rbs_pcie_path #(
  parameter int EPOCH_ENTRIES = 32
) (
  input  logic            scan_en,

  input  logic            clk_rx,
  input  logic            rx_rst_n,
  input  logic            rx_link_clear,
  input  logic            stg_wr_en,
  input  logic [6:0]      stg_wr_line,
  input  logic [511:0]    stg_wr_data,
  input  logic [511:0]    stg_wr_mask,
  input  logic            stg_info_en,
  input  logic [6:0]      stg_info_line,
  input  logic [7:0]      stg_info_data,
  input  logic [7:0]      stg_head,
  output logic [7:0]      stg_free_lines,
  input  logic [7:0]      cq_push,
  input  logic [63:0]     cq_push_entry,
  output logic [7:0][6:0] cq_free,
  input  logic            epoch_wr_valid,
  output logic            epoch_wr_ready,
  input  logic [13:0]     epoch_wr_data,
  input  logic            record_wr_valid,
  output logic            record_wr_ready,
  input  logic [63:0]     record_wr_data,

  input  logic            clk_pcie,
  input  logic            pcie_rst_n,
  input  logic            cfg_rst_n_async,
  input  logic            link_stop,
  input  logic            link_clear,
  output logic            idle,
  output logic            between,
  input  logic [15:0]     flush_timeout,

  output logic            pw_valid,
  input  logic            pw_ready,
  output logic            pw_sop,
  output logic            pw_eop,
  output logic [127:0]    pw_hdr,
  output logic [511:0]    pw_data,
  output logic [63:0]     pw_be,
  input  logic [7:0]      pw_gpu_ready,

  output logic            fl_req_valid,
  input  logic            fl_req_ready,
  output logic [2:0]      fl_req_gpu,
  output logic [9:0]      fl_req_tag,
  input  logic            fl_cpl_valid,
  input  logic [9:0]      fl_cpl_tag,
  input  logic            fl_cpl_err,

  output logic            cr_valid,
  input  logic            cr_ready,
  output logic [63:0]     cr_data,

  output logic [9:0]      records_released_gray,
  output logic [6:0]      epochs_released_gray,
  output logic [5:0]      flush_errors_gray,
  output logic [5:0]      flush_timeouts_gray,
  output logic [5:0]      unexpected_gray,
  output logic [5:0]      records_gray
);

  logic [7:0]       cq_valid;
  logic [7:0][63:0] cq_entry;
  logic [7:0][8:0]  cq_span;
  logic [7:0]       cq_pop;

  logic         stg_rd_en;
  logic [6:0]   stg_rd_line;
  logic [511:0] stg_rd_data;
  logic [6:0]   stg_info_rd_line;
  logic [7:0]   stg_info_rd_data;
  logic         stg_release_valid;
  logic [6:0]   stg_release_line;
  logic [2:0]   stg_release_count;

  logic       mk_valid;
  logic       mk_ready;
  logic [2:0] mk_gpu;
  logic [5:0] mk_entry;

  logic        epoch_valid;
  logic [13:0] epoch_data;
  logic        epoch_pop;
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_pop;

  logic issuer_idle;
  logic orderer_idle;

  assign idle = issuer_idle && orderer_idle;

  rbs_staging_buffer u_staging (
    .wr_clk        (clk_rx),
    .wr_rst_n      (rx_rst_n),
    .scan_en       (scan_en),
    .wr_en         (stg_wr_en),
    .wr_line       (stg_wr_line),
    .wr_data       (stg_wr_data),
    .wr_mask       (stg_wr_mask),
    .info_en       (stg_info_en),
    .info_line     (stg_info_line),
    .info_data     (stg_info_data),
    .head          (stg_head),
    .free_lines    (stg_free_lines),
    .rd_clk        (clk_pcie),
    .rd_rst_n      (pcie_rst_n),
    .rd_clear      (link_clear),
    .rd_en         (stg_rd_en),
    .rd_line       (stg_rd_line),
    .rd_data       (stg_rd_data),
    .info_rd_line  (stg_info_rd_line),
    .info_rd_data  (stg_info_rd_data),
    .release_valid (stg_release_valid),
    .release_line  (stg_release_line),
    .release_count (stg_release_count)
  );

  for (genvar g = 0; g < 8; g++) begin : g_queue
    rbs_command_queue u_queue (
      .scan_en    (scan_en),
      .wr_clk     (clk_rx),
      .wr_rst_n   (rx_rst_n),
      .wr_clear   (rx_link_clear),
      .push       (cq_push[g]),
      .push_entry (cq_push_entry),
      .free       (cq_free[g]),
      .rd_clk     (clk_pcie),
      .rd_rst_n   (pcie_rst_n),
      .rd_clear   (link_clear),
      .rd_hold    (link_stop),
      .valid      (cq_valid[g]),
      .entry      (cq_entry[g]),
      .span       (cq_span[g]),
      .pop        (cq_pop[g])
    );
  end

  rbs_write_issuer u_issuer (
    .clk               (clk_pcie),
    .rst_n             (pcie_rst_n),
    .scan_en           (scan_en),
    .link_stop         (link_stop),
    .link_clear        (link_clear),
    .idle              (issuer_idle),
    .between           (between),
    .cq_valid          (cq_valid),
    .cq_entry          (cq_entry),
    .cq_span           (cq_span),
    .cq_pop            (cq_pop),
    .stg_rd_en         (stg_rd_en),
    .stg_rd_line       (stg_rd_line),
    .stg_rd_data       (stg_rd_data),
    .stg_info_line     (stg_info_rd_line),
    .stg_info_data     (stg_info_rd_data),
    .stg_release_valid (stg_release_valid),
    .stg_release_line  (stg_release_line),
    .stg_release_count (stg_release_count),
    .mk_valid          (mk_valid),
    .mk_ready          (mk_ready),
    .mk_gpu            (mk_gpu),
    .mk_entry          (mk_entry),
    .pw_valid          (pw_valid),
    .pw_ready          (pw_ready),
    .pw_sop            (pw_sop),
    .pw_eop            (pw_eop),
    .pw_hdr            (pw_hdr),
    .pw_data           (pw_data),
    .pw_be             (pw_be),
    .pw_gpu_ready      (pw_gpu_ready)
  );

  // epochs in close order: {packet_open, record_count, gpu_mask}; the depth
  // covers every legal EPOCH_ENTRIES, so the writer is never held
  rbs_gray_fifo #(.WIDTH(14), .DEPTH(64)) u_epoch_fifo (
    .wr_clk   (clk_rx),
    .wr_rst_n (rx_rst_n),
    .wr_clear (rx_link_clear),
    .wr_valid (epoch_wr_valid),
    .wr_ready (epoch_wr_ready),
    .wr_data  (epoch_wr_data),
    .rd_clk   (clk_pcie),
    .rd_rst_n (pcie_rst_n),
    .rd_clear (link_clear),
    .rd_valid (epoch_valid),
    .rd_ready (epoch_pop),
    .rd_data  (epoch_data)
  );

  // completion records in packet end order
  rbs_gray_fifo #(.WIDTH(64), .DEPTH(8)) u_record_fifo (
    .wr_clk   (clk_rx),
    .wr_rst_n (rx_rst_n),
    .wr_clear (rx_link_clear),
    .wr_valid (record_wr_valid),
    .wr_ready (record_wr_ready),
    .wr_data  (record_wr_data),
    .rd_clk   (clk_pcie),
    .rd_rst_n (pcie_rst_n),
    .rd_clear (link_clear),
    .rd_valid (record_valid),
    .rd_ready (record_pop),
    .rd_data  (record_data)
  );

  rbs_completion_orderer #(.EPOCH_ENTRIES(EPOCH_ENTRIES)) u_orderer (
    .clk                   (clk_pcie),
    .rst_n                 (pcie_rst_n),
    .cfg_rst_n_async       (cfg_rst_n_async),
    .scan_en               (scan_en),
    .link_stop             (link_stop),
    .link_clear            (link_clear),
    .idle                  (orderer_idle),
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

endmodule
