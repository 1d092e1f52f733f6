module rbs_rx_path #(
  parameter int EPOCH_ENTRIES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_rst_n_async,
  input  logic               scan_en,
  input  logic               link_up,
  input  logic               link_clear,
  input  logic               cfg_payload_128,
  input  logic [7:0]         cfg_epoch_time,
  input  logic               cfg_loaded,
  output logic               cfg_between,
  output logic               running,

  input  logic               rx_seg_tvalid,
  output logic               rx_seg_tready,
  input  logic [511:0]       rx_seg_tdata,
  input  logic [63:0]        rx_seg_tkeep,
  input  logic [6:0]         rx_seg_tqueue,
  input  logic               rx_seg_tsop,
  input  logic               rx_seg_teop,

  input  logic               rx_desc_tvalid,
  output logic               rx_desc_tready,
  input  logic [6:0]         rx_desc_tqueue,
  input  logic [127:0]       rx_desc_tdata,

  output logic               rx_dreq_valid,
  input  logic               rx_dreq_ready,
  output logic [6:0]         rx_dreq_queue,
  output logic [2:0]         rx_dreq_count,

  output logic               stg_wr_en,
  output logic [6:0]         stg_wr_line,
  output logic [511:0]       stg_wr_data,
  output logic [511:0]       stg_wr_mask,
  output logic               stg_info_en,
  output logic [6:0]         stg_info_line,
  output logic [7:0]         stg_info_data,
  output logic [7:0]         stg_head,
  input  logic [7:0]         stg_free_lines,

  output logic [7:0]         cq_push,
  output logic [63:0]        cq_push_entry,
  input  logic [7:0][6:0]    cq_free,

  output logic               epoch_wr_valid,
  output logic [13:0]        epoch_wr_data,
  input  logic               epoch_wr_ready,
  output logic               record_wr_valid,
  output logic [63:0]        record_wr_data,
  input  logic               record_wr_ready,
  input  logic [6:0]         epochs_released_gray,
  input  logic [9:0]         records_released_gray,

  output logic [5:0]         packets_gray,
  output logic [5:0]         truncated_gray,
  output logic [5:0]         dropped_gray
);

  logic         sweep_done;
  logic         accepting;

  logic         issue_valid;
  logic [1:0]   issue_index;
  logic [6:0]   issue_queue;
  logic         issue_same_queue;
  logic [6:0]   lookup_queue;
  logic [6:0]   issue_bytes;
  logic [6:0]   issue_fill;
  logic [5:0]   issue_skip;
  logic         issue_sop;
  logic         issue_eop;
  logic         data_payload_128;
  logic [9:0]   data_sequence;
  logic         rewind;
  logic         rewind_to_issue;
  logic [1:0]   rewind_index;
  logic         rewind_skip;
  logic [5:0]   rewind_skip_value;
  logic [6:0]   rewind_fill_value;
  logic         release_entry;
  logic [7:0][1:0] data_index;
  logic [511:0] data;

  logic         desc_valid;
  logic [6:0]   desc_queue;
  logic [68:0]  desc_word;
  logic         desc_ready;
  logic         request_valid;
  logic [6:0]   request_queue;
  logic [2:0]   request_count;
  logic         request_take;

  logic [92:0]  word;
  logic         write_en;
  logic [6:0]   write_queue;
  logic [91:0]  write_word;
  logic [1:0]   slot_head;
  logic [2:0]   slot_filled;
  logic         slot_consumed;
  logic         install;
  logic [6:0]   install_queue_in;
  logic [1:0]   install_slot;
  logic         install_pending;
  logic [6:0]   install_queue;
  logic [69:0]  install_word;
  logic         consume;
  logic [6:0]   consume_queue;

  logic         packet_event;
  logic         dropped_event;
  logic         truncated_event;

  assign accepting = sweep_done && cfg_loaded;
  assign running = accepting && link_up;

  rbs_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .accepting         (accepting),
    .link_up           (link_up),
    .desc_enable       (sweep_done),
    .payload_128       (cfg_payload_128),
    .between           (cfg_between),
    .rx_seg_tvalid     (rx_seg_tvalid),
    .rx_seg_tready     (rx_seg_tready),
    .rx_seg_tdata      (rx_seg_tdata),
    .rx_seg_tkeep      (rx_seg_tkeep),
    .rx_seg_tqueue     (rx_seg_tqueue),
    .rx_seg_tsop       (rx_seg_tsop),
    .rx_seg_teop       (rx_seg_teop),
    .issue_valid       (issue_valid),
    .issue_index       (issue_index),
    .issue_queue       (issue_queue),
    .issue_same_queue  (issue_same_queue),
    .lookup_queue      (lookup_queue),
    .issue_bytes       (issue_bytes),
    .issue_fill        (issue_fill),
    .issue_skip        (issue_skip),
    .issue_sop         (issue_sop),
    .issue_eop         (issue_eop),
    .rewind            (rewind),
    .rewind_to_issue   (rewind_to_issue),
    .rewind_index      (rewind_index),
    .rewind_skip       (rewind_skip),
    .rewind_skip_value (rewind_skip_value),
    .rewind_fill_value (rewind_fill_value),
    .release_entry     (release_entry),
    .data_index        (data_index),
    .data              (data),
    .data_payload_128  (data_payload_128),
    .data_sequence     (data_sequence),
    .packet_event      (packet_event),
    .dropped_event     (dropped_event),
    .rx_desc_tvalid    (rx_desc_tvalid),
    .rx_desc_tready    (rx_desc_tready),
    .rx_desc_tqueue    (rx_desc_tqueue),
    .rx_desc_tdata     (rx_desc_tdata),
    .desc_valid        (desc_valid),
    .desc_queue        (desc_queue),
    .desc_word         (desc_word),
    .desc_ready        (desc_ready),
    .rx_dreq_valid     (rx_dreq_valid),
    .rx_dreq_ready     (rx_dreq_ready),
    .rx_dreq_queue     (rx_dreq_queue),
    .rx_dreq_count     (rx_dreq_count),
    .request_valid     (request_valid),
    .request_queue     (request_queue),
    .request_count     (request_count),
    .request_take      (request_take)
  );

  rbs_queue_state u_queue_state (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sweep_done      (sweep_done),
    .read_queue      (lookup_queue),
    .install_pending (install_pending),
    .install_queue   (install_queue),
    .install_word    (install_word),
    .word            (word),
    .write_en        (write_en),
    .write_queue     (write_queue),
    .write_word      (write_word)
  );

  rbs_descriptor_cache u_descriptor_cache (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .enable           (sweep_done),
    .desc_valid       (desc_valid),
    .desc_queue       (desc_queue),
    .desc_word        (desc_word),
    .desc_ready       (desc_ready),
    .lookup_queue     (lookup_queue),
    .slot_head        (slot_head),
    .slot_filled      (slot_filled),
    .slot_consumed    (slot_consumed),
    .install          (install),
    .install_queue_in (install_queue_in),
    .install_slot     (install_slot),
    .install_pending  (install_pending),
    .install_queue    (install_queue),
    .install_word     (install_word),
    .consume          (consume),
    .consume_queue_in (consume_queue),
    .request_valid    (request_valid),
    .request_queue    (request_queue),
    .request_count    (request_count),
    .request_take     (request_take)
  );

  rbs_splitter #(.EPOCH_ENTRIES(EPOCH_ENTRIES)) u_splitter (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .link_up               (link_up),
    .link_clear            (link_clear),
    .epoch_time            (cfg_epoch_time),
    .issue_valid           (issue_valid),
    .issue_index           (issue_index),
    .issue_queue           (issue_queue),
    .issue_same_queue      (issue_same_queue),
    .issue_bytes           (issue_bytes),
    .issue_fill            (issue_fill),
    .issue_skip            (issue_skip),
    .issue_sop             (issue_sop),
    .issue_eop             (issue_eop),
    .rewind                (rewind),
    .rewind_to_issue       (rewind_to_issue),
    .rewind_index          (rewind_index),
    .rewind_skip           (rewind_skip),
    .rewind_skip_value     (rewind_skip_value),
    .rewind_fill_value     (rewind_fill_value),
    .release_entry         (release_entry),
    .data_index            (data_index),
    .data                  (data),
    .data_payload_128      (data_payload_128),
    .data_sequence         (data_sequence),
    .word                  (word),
    .write_en              (write_en),
    .write_queue           (write_queue),
    .write_word            (write_word),
    .slot_head             (slot_head),
    .slot_filled           (slot_filled),
    .slot_consumed         (slot_consumed),
    .install               (install),
    .install_queue         (install_queue_in),
    .install_slot          (install_slot),
    .consume               (consume),
    .consume_queue         (consume_queue),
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
    .truncated_event       (truncated_event)
  );

  // event counts for the counter registers
  rbs_event_count u_packets (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n_async (cfg_rst_n_async),
    .event_pulse     (packet_event),
    .gray            (packets_gray)
  );

  rbs_event_count u_truncated (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n_async (cfg_rst_n_async),
    .event_pulse     (truncated_event),
    .gray            (truncated_gray)
  );

  rbs_event_count u_dropped (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n_async (cfg_rst_n_async),
    .event_pulse     (dropped_event),
    .gray            (dropped_gray)
  );

endmodule
