module rbs_staging_writer #(
  parameter int EPOCH_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_up,
  input  logic         link_clear,

  input  logic         pass_valid,
  input  logic [511:0] pass_data,
  input  logic [5:0]   pass_offset,
  input  logic [63:0]  pass_below,
  input  logic [6:0]   pass_end,
  input  logic         pass_has_data,
  input  logic         pass_full,
  input  logic         pass_spill,
  input  logic         pass_write_end,
  input  logic         pass_last,
  input  logic         pass_last_here,
  input  logic         pass_last_later,
  input  logic [41:0]  pass_line,
  input  logic [41:0]  pass_next_line,
  input  logic [2:0]   pass_gpu,
  input  logic [6:0]   pass_queue,
  input  logic         pass_token,
  input  logic [4:0]   pass_token_records,
  input  logic         pass_token_open,

  output logic         stg_wr_en,
  output logic [6:0]   stg_wr_line,
  output logic [511:0] stg_wr_data,
  output logic [511:0] stg_wr_mask,
  output logic         stg_info_en,
  output logic [6:0]   stg_info_line,
  output logic [7:0]   stg_info_data,
  output logic [7:0]   stg_head,

  output logic [7:0]   cq_push,
  output logic [63:0]  cq_push_entry,

  output logic         epoch_wr_valid,
  output logic [13:0]  epoch_wr_data,

  output logic         closing_busy,
  output logic         marker_stall
);

  // partial line of the open write
  logic         residue_clk;
  logic         residue_valid;
  logic [511:0] residue_data;
  logic [5:0]   residue_start;
  logic [5:0]   residue_end;

  // open write
  logic         write_open;
  logic         write_first_known;
  logic [6:0]   write_first_line;
  logic [47:0]  write_address;
  logic [2:0]   write_gpu;
  logic [6:0]   write_queue;
  logic [7:0]   write_end;
  logic         write_last;
  logic         flush_pending;

  // epochs
  logic         token_held;
  logic [4:0]   token_held_records;
  logic         token_held_open;
  logic [7:0]   written_gpus;
  logic [7:0]   markers;
  logic [5:0]   marker_entry;
  logic [1:0]   marker_age;
  logic [5:0]   close_index;

  // this cycle
  logic         flush_now;
  logic         data_now;
  logic [47:0]  current_address;
  logic         current_first_known;
  logic [5:0]   line_start;
  logic [6:0]   line_stop;
  logic [7:0]   line_end_address;
  logic [7:0]   pass_stop;
  logic [6:0]   first_line;
  logic [63:0]  take_residue;
  logic [511:0] merged;
  logic         line_write;
  logic [5:0]   mask_start;
  logic [6:0]   mask_stop;
  logic [63:0]  line_mask;
  logic         push;
  logic [47:0]  push_address;
  logic [7:0]   push_end;
  logic [6:0]   push_first;
  logic [2:0]   push_gpu;
  logic [7:0]   push_info;
  logic [7:0]   push_mask;
  logic         residue_load;
  logic         token_hold;
  logic         token_apply;
  logic [4:0]   apply_records;
  logic         apply_open;
  logic [7:0]   epoch_gpus;
  logic         marker_push;

  // the last line of a packet goes in the free cycle after its last pass; an
  // empty last segment ends the write at once
  assign flush_now = flush_pending || (pass_valid && !pass_has_data && pass_last && write_open);
  assign data_now = pass_valid && pass_has_data;

  assign current_address = write_open ? write_address : {pass_line, pass_offset};
  assign current_first_known = write_open && write_first_known;
  assign line_start = residue_valid ? residue_start : pass_offset;
  assign line_stop = pass_full ? 7'd64 : pass_end;
  assign line_end_address = {pass_line[1:0], 6'd0} + {1'b0, line_stop};
  assign pass_stop = {pass_line[1:0], 6'd0} + {1'b0, pass_end};
  assign first_line = current_first_known ? write_first_line : stg_head[6:0];

  // bytes below this pass's offset come from the partial line so far
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      take_residue[k] = flush_now || (residue_valid && pass_below[k]);
      merged[8*k +: 8] = take_residue[k] ? residue_data[8*k +: 8] : pass_data[8*k +: 8];
    end
  end

  // line write and command push
  always_comb begin
    line_write = 1'b0;
    mask_start = line_start;
    mask_stop = line_stop;
    push = 1'b0;
    push_address = current_address;
    push_end = line_end_address;
    push_first = first_line;
    push_gpu = pass_gpu;
    push_info = {pass_last_here, pass_queue};
    residue_load = 1'b0;
    if (flush_now) begin
      line_write = residue_valid;
      mask_start = residue_start;
      mask_stop = {1'b0, residue_end};
      push = 1'b1;
      push_address = write_address;
      push_end = write_end;
      push_first = write_first_known ? write_first_line : stg_head[6:0];
      push_gpu = write_gpu;
      push_info = {flush_pending ? write_last : pass_last_later, write_queue};
    end else if (data_now) begin
      line_write = pass_full || pass_write_end;
      push = pass_write_end;
      residue_load = pass_spill || !line_write;
    end
  end

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      line_mask[k] = (6'(k) >= mask_start) && (7'(k) < mask_stop);
    end
  end

  // the staging macros take the line straight from this stage
  assign stg_wr_en = line_write && link_up;
  assign stg_wr_line = stg_head[6:0];
  assign stg_wr_data = merged;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      stg_wr_mask[8*k +: 8] = {8{line_mask[k]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      residue_valid <= 1'b0;
      write_open <= 1'b0;
      flush_pending <= 1'b0;
    end else if (flush_now) begin
      residue_valid <= 1'b0;
      write_open <= 1'b0;
      flush_pending <= 1'b0;
    end else if (data_now) begin
      residue_valid <= residue_load;
      write_open <= !pass_write_end || pass_spill;
      flush_pending <= pass_last && pass_spill;
    end
  end

  // a spill starts the next line at byte 0; an unfinished line keeps the
  // bytes merged so far
  rbs_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (residue_load),
    .test_enable (scan_en),
    .gclk        (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue_data <= pass_spill ? pass_data : merged;
  end

  always_ff @(posedge clk) begin
    if (data_now) begin
      residue_start <= pass_spill ? 6'd0 : line_start;
      residue_end <= pass_end[5:0];
      write_end <= pass_stop;
      write_last <= pass_last_later;
      write_gpu <= pass_gpu;
      write_queue <= pass_queue;
      if (pass_write_end) begin
        write_address <= {pass_next_line, 6'd0};
        write_first_known <= 1'b0;
      end else begin
        write_address <= current_address;
        write_first_known <= current_first_known || line_write;
        write_first_line <= first_line;
      end
    end
  end

  // staging head, a crossing pointer
  always_ff @(posedge clk) begin
    if (link_clear) begin
      stg_head <= '0;
    end else begin
      stg_head <= stg_head + 8'(line_write && link_up);
    end
  end

  // epochs: a close applies after the writes of its pass, and after the
  // last line when that pass still has one to write
  assign token_hold = pass_token && data_now && pass_last && pass_spill;
  assign token_apply = (pass_token && !token_hold) || (flush_pending && token_held);
  assign apply_records = token_held ? token_held_records : pass_token_records;
  assign apply_open = token_held ? token_held_open : pass_token_open;
  assign push_mask = push ? (8'd1 << push_gpu) : 8'd0;
  assign epoch_gpus = written_gpus | push_mask;

  // markers go out in a cycle without a write, at least one cycle after the
  // last write of their epoch
  assign marker_push = (markers != 8'd0) && !push;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      token_held <= 1'b0;
      written_gpus <= '0;
      markers <= '0;
      marker_age <= '0;
    end else begin
      token_held <= token_hold || (token_held && !flush_pending);
      if (token_apply) begin
        written_gpus <= '0;
        markers <= epoch_gpus;
      end else begin
        written_gpus <= epoch_gpus;
        markers <= marker_push ? 8'd0 : markers;
      end
      marker_age <= (markers == 8'd0 || marker_push) ? 2'd0 : marker_age + 2'(marker_age != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (token_hold) begin
      token_held_records <= pass_token_records;
      token_held_open <= pass_token_open;
    end
  end

  always_ff @(posedge clk) begin
    if (token_apply) begin
      marker_entry <= close_index;
    end
  end

  always_ff @(posedge clk) begin
    if (link_clear) begin
      close_index <= '0;
    end else if (token_apply && link_up) begin
      close_index <= (close_index == 6'(EPOCH_ENTRIES - 1)) ? 6'd0 : close_index + 6'd1;
    end
  end

  assign closing_busy = token_held || (markers != 8'd0);
  assign marker_stall = marker_age[1];

  // command pushes and epoch closes leave from registers
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      stg_info_en <= 1'b0;
      cq_push <= '0;
      epoch_wr_valid <= 1'b0;
    end else begin
      stg_info_en <= push;
      cq_push <= marker_push ? markers : push_mask;
      epoch_wr_valid <= token_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (push || marker_push) begin
      cq_push_entry <= marker_push ? {1'b1, 57'd0, marker_entry} : {1'b0, push_first, push_end - push_address[7:0] - 8'd1, push_address};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      stg_info_line <= push_first;
      stg_info_data <= push_info;
    end
  end

  always_ff @(posedge clk) begin
    if (token_apply) begin
      epoch_wr_data <= {apply_open, apply_records, epoch_gpus};
    end
  end

  flush_slot_free : assert property (@(posedge clk) disable iff (!rst_n || !link_up)
    flush_pending |-> !pass_valid);

  one_marker_per_gpu : assert property (@(posedge clk) disable iff (!rst_n || !link_up)
    token_apply |-> markers == 8'd0);

endmodule
