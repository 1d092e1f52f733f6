module rbs_splitter #(
  parameter int EPOCH_ENTRIES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               link_up,
  input  logic               link_clear,
  input  logic [7:0]         epoch_time,

  input  logic               issue_valid,
  input  logic [1:0]         issue_index,
  input  logic [6:0]         issue_queue,
  input  logic               issue_same_queue,
  input  logic [6:0]         issue_bytes,
  input  logic [6:0]         issue_fill,
  input  logic [5:0]         issue_skip,
  input  logic               issue_sop,
  input  logic               issue_eop,
  output logic               rewind,
  output logic               rewind_to_issue,
  output logic [1:0]         rewind_index,
  output logic               rewind_skip,
  output logic [5:0]         rewind_skip_value,
  output logic [6:0]         rewind_fill_value,
  output logic               release_entry,
  output logic [7:0][1:0]    data_index,
  input  logic [511:0]       data,
  input  logic               data_payload_128,
  input  logic [9:0]         data_sequence,

  input  logic [92:0]        word,
  output logic               write_en,
  output logic [6:0]         write_queue,
  output logic [91:0]        write_word,

  input  logic [1:0]         slot_head,
  input  logic [2:0]         slot_filled,
  input  logic               slot_consumed,
  output logic               install,
  output logic [6:0]         install_queue,
  output logic [1:0]         install_slot,
  output logic               consume,
  output logic [6:0]         consume_queue,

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

  output logic               truncated_event
);

  // room is judged from counts that lag: an entry pushed in any of the
  // seven cycles from three before a pass's check to its last line is not
  // yet in cq_free, and a line written in any of five cycles from two before
  // not yet in stg_free_lines
  localparam logic [6:0] QUEUE_RESERVE = 7'd7;
  localparam logic [7:0] LINE_RESERVE = 8'd5;

  logic [7:0]  cq_ok;
  logic        staging_ok;
  logic        start_ok;
  logic        record_room;
  logic        builder_room;
  logic        marker_stall;
  logic        writer_busy;
  logic        closing_busy;

  // offset stage to cut stage
  logic        pass_valid;
  logic [7:0][1:0] pass_index;
  logic        pass_final;
  logic [6:0]  pass_bytes;
  logic [5:0]  pass_offset;
  logic [6:0]  pass_end;
  logic        pass_full;
  logic        pass_spill;
  logic [7:0][2:0] pass_lane_rotate;
  logic [2:0]  pass_byte_rotate;
  logic [41:0] pass_address;
  logic [7:0]  pass_line;
  logic [8:0]  pass_line_up;
  logic [2:0]  pass_gpu;
  logic [6:0]  pass_queue;
  logic        pass_first;
  logic        pass_last;
  logic        pass_clip;
  logic        pass_truncated;
  logic        pass_payload_128;
  logic        packet_payload_128;
  logic [13:0] pass_record_offset;
  logic [15:0] pass_record_buffer;
  logic        pass_record_next;

  // cut stage
  logic        cut_has_data;
  logic [8:0]  cut_low;
  logic [8:0]  cut_next_low;
  logic [33:0] cut_high_up;
  logic [41:0] cut_line;
  logic [41:0] cut_next_line;
  logic        cut_payload;
  logic        cut_write_end;
  logic        close;
  logic [4:0]  close_records;
  logic        close_packet_open;

  // write stage
  logic         line_valid;
  logic [511:0] line_data;
  logic [5:0]   line_offset;
  logic [63:0]  line_below;
  logic [6:0]   line_end;
  logic         line_has_data;
  logic         line_full;
  logic         line_spill;
  logic         line_write_end;
  logic         line_last;
  logic         line_last_here;
  logic         line_last_later;
  logic [41:0]  line_address;
  logic [41:0]  line_next_address;
  logic [2:0]   line_gpu;
  logic [6:0]   line_queue;
  logic         line_token;
  logic [4:0]   line_token_records;
  logic         line_token_open;

  // room downstream, judged at the offset stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_ok <= '0;
      staging_ok <= 1'b0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        cq_ok[g] <= (cq_free[g] >= QUEUE_RESERVE);
      end
      staging_ok <= (stg_free_lines >= LINE_RESERVE);
    end
  end

  rbs_offset_stage u_offset (
    .clk                  (clk),
    .rst_n                (rst_n),
    .link_up              (link_up),
    .issue_valid          (issue_valid),
    .issue_index          (issue_index),
    .issue_queue          (issue_queue),
    .issue_same_queue     (issue_same_queue),
    .issue_bytes          (issue_bytes),
    .issue_fill           (issue_fill),
    .issue_skip           (issue_skip),
    .issue_sop            (issue_sop),
    .issue_eop            (issue_eop),
    .rewind               (rewind),
    .rewind_to_issue      (rewind_to_issue),
    .rewind_index         (rewind_index),
    .rewind_skip          (rewind_skip),
    .rewind_skip_value    (rewind_skip_value),
    .rewind_fill_value    (rewind_fill_value),
    .word                 (word),
    .slot_head            (slot_head),
    .slot_filled          (slot_filled),
    .slot_consumed        (slot_consumed),
    .write_en             (write_en),
    .write_queue          (write_queue),
    .write_word           (write_word),
    .install              (install),
    .install_queue        (install_queue),
    .install_slot         (install_slot),
    .consume              (consume),
    .consume_queue        (consume_queue),
    .cq_ok                (cq_ok),
    .staging_ok           (staging_ok),
    .start_ok             (start_ok),
    .end_ok               (record_room && builder_room),
    .marker_stall         (marker_stall),
    .pass_valid           (pass_valid),
    .pass_index           (pass_index),
    .pass_final           (pass_final),
    .pass_bytes           (pass_bytes),
    .pass_offset          (pass_offset),
    .pass_end             (pass_end),
    .pass_full            (pass_full),
    .pass_spill           (pass_spill),
    .pass_lane_rotate     (pass_lane_rotate),
    .pass_byte_rotate     (pass_byte_rotate),
    .pass_address         (pass_address),
    .pass_line            (pass_line),
    .pass_line_up         (pass_line_up),
    .pass_gpu             (pass_gpu),
    .pass_queue           (pass_queue),
    .pass_first           (pass_first),
    .pass_last            (pass_last),
    .pass_clip            (pass_clip),
    .pass_truncated       (pass_truncated),
    .pass_record_offset   (pass_record_offset),
    .pass_record_buffer   (pass_record_buffer),
    .pass_record_next     (pass_record_next)
  );

  // cut stage: the segment buffer entry is read here and freed with its
  // last pass
  assign release_entry = pass_valid && pass_final;
  assign data_index = pass_index;

  assign cut_has_data = pass_valid && (pass_bytes != 7'd0);

  // line address of this pass and of the line after it, as an add of the low
  // byte and a carry select of the upper bits
  assign cut_low = {1'b0, pass_address[7:0]} + {1'b0, pass_line};
  assign cut_next_low = {1'b0, pass_address[7:0]} + pass_line_up;
  assign cut_high_up = pass_address[41:8] + 34'd1;
  assign cut_line = {cut_low[8] ? cut_high_up : pass_address[41:8], cut_low[7:0]};
  assign cut_next_line = {cut_next_low[8] ? cut_high_up : pass_address[41:8], cut_next_low[7:0]};

  // a packet keeps the payload limit of its first segment
  assign pass_payload_128 = pass_first ? data_payload_128 : packet_payload_128;

  always_ff @(posedge clk) begin
    if (pass_valid && pass_first) begin
      packet_payload_128 <= data_payload_128;
    end
  end

  // a write ends at every address multiple of the maximum payload, which
  // takes in the 4 KB pages, at a buffer end and at the packet end
  assign cut_payload = pass_payload_128 ? cut_line[0] : (cut_line[1:0] == 2'b11);
  assign cut_write_end = pass_full ? (cut_payload || pass_clip || (pass_last && !pass_spill)) : pass_last;

  rbs_epoch_unit #(.EPOCH_ENTRIES(EPOCH_ENTRIES)) u_epoch (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .link_up               (link_up),
    .link_clear            (link_clear),
    .epoch_time            (epoch_time),
    .pass_valid            (pass_valid),
    .pass_data             (cut_has_data),
    .pass_first            (pass_first),
    .pass_last             (pass_last),
    .epochs_released_gray  (epochs_released_gray),
    .records_released_gray (records_released_gray),
    .closing_busy          (closing_busy),
    .start_ok              (start_ok),
    .record_room           (record_room),
    .close                 (close),
    .close_records         (close_records),
    .close_packet_open     (close_packet_open)
  );

  rbs_record_builder u_record (
    .clk                  (clk),
    .rst_n                (rst_n),
    .link_up              (link_up),
    .pass_valid           (pass_valid),
    .pass_first           (pass_first),
    .pass_last            (pass_last),
    .pass_bytes           (pass_bytes),
    .pass_queue           (pass_queue),
    .pass_record_offset   (pass_record_offset),
    .pass_record_buffer   (pass_record_buffer),
    .pass_truncated       (pass_truncated),
    .pass_record_next     (pass_record_next),
    .pass_record_sequence (data_sequence),
    .room                 (builder_room),
    .truncated_event      (truncated_event),
    .record_valid         (record_wr_valid),
    .record_data          (record_wr_data),
    .record_ready         (record_wr_ready)
  );

  rbs_byte_rotator u_rotator (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_valid    (cut_has_data),
    .lane_amount (pass_lane_rotate),
    .byte_amount (pass_byte_rotate),
    .in_data     (data),
    .out_data    (line_data)
  );

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      line_valid <= 1'b0;
      line_token <= 1'b0;
    end else begin
      line_valid <= pass_valid;
      line_token <= close;
    end
  end

  always_ff @(posedge clk) begin
    line_offset <= pass_offset;
    for (int k = 0; k < 64; k++) begin
      line_below[k] <= (6'(k) < pass_offset);
    end
    line_end <= pass_end;
    line_has_data <= cut_has_data;
    line_full <= pass_full;
    line_spill <= pass_spill;
    line_write_end <= cut_write_end;
    line_last <= pass_last;
    line_last_here <= pass_last && !pass_truncated && !pass_spill;
    line_last_later <= pass_last && !pass_truncated;
    line_address <= cut_line;
    line_next_address <= cut_next_line;
    line_gpu <= pass_gpu;
    line_queue <= pass_queue;
    line_token_records <= close_records;
    line_token_open <= close_packet_open;
  end

  rbs_staging_writer #(.EPOCH_ENTRIES(EPOCH_ENTRIES)) u_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .link_up            (link_up),
    .link_clear         (link_clear),
    .pass_valid         (line_valid),
    .pass_data          (line_data),
    .pass_offset        (line_offset),
    .pass_below         (line_below),
    .pass_end           (line_end),
    .pass_has_data      (line_has_data),
    .pass_full          (line_full),
    .pass_spill         (line_spill),
    .pass_write_end     (line_write_end),
    .pass_last          (line_last),
    .pass_last_here     (line_last_here),
    .pass_last_later    (line_last_later),
    .pass_line          (line_address),
    .pass_next_line     (line_next_address),
    .pass_gpu           (line_gpu),
    .pass_queue         (line_queue),
    .pass_token         (line_token),
    .pass_token_records (line_token_records),
    .pass_token_open    (line_token_open),
    .stg_wr_en          (stg_wr_en),
    .stg_wr_line        (stg_wr_line),
    .stg_wr_data        (stg_wr_data),
    .stg_wr_mask        (stg_wr_mask),
    .stg_info_en        (stg_info_en),
    .stg_info_line      (stg_info_line),
    .stg_info_data      (stg_info_data),
    .stg_head           (stg_head),
    .cq_push            (cq_push),
    .cq_push_entry      (cq_push_entry),
    .epoch_wr_valid     (epoch_wr_valid),
    .epoch_wr_data      (epoch_wr_data),
    .closing_busy       (writer_busy),
    .marker_stall       (marker_stall)
  );

  // one close at a time, so each GPU waits for at most one marker
  assign closing_busy = writer_busy || line_token;

  epoch_fifo_has_room : assert property (@(posedge clk) disable iff (!rst_n || !link_up)
    epoch_wr_valid |-> epoch_wr_ready);

endmodule
