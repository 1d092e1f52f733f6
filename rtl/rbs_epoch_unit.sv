module rbs_epoch_unit #(
  parameter int EPOCH_ENTRIES = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_up,
  input  logic       link_clear,
  input  logic [7:0] epoch_time,

  input  logic       pass_valid,
  input  logic       pass_data,
  input  logic       pass_first,
  input  logic       pass_last,

  input  logic [6:0] epochs_released_gray,
  input  logic [9:0] records_released_gray,
  input  logic       closing_busy,

  output logic       start_ok,
  output logic       record_room,
  output logic       close,
  output logic [4:0] close_records,
  output logic       close_packet_open
);

  logic       epoch_open;
  logic [7:0] epoch_age;
  logic [7:0] epoch_limit;
  logic       epoch_due;
  logic [4:0] epoch_records;
  logic [4:0] records_after;
  logic       packet_open;
  logic       packet_open_after;
  logic       open_now;
  logic [6:0] opened;
  logic [9:0] started;

  logic [6:0] epochs_released_seen;
  logic [9:0] records_released_seen;
  logic [6:0] epochs_released;
  logic [9:0] records_released;
  logic [6:0] entries_used;
  logic [9:0] records_used;
  logic [9:0] records_counted;
  logic       started_last;
  logic       start_now;
  logic       entry_free;
  logic       record_free;

  // credits from clk_pcie
  rbs_sync_cell #(.WIDTH(7)) u_epochs_sync (
    .clk (clk),
    .d   (epochs_released_gray),
    .q   (epochs_released_seen)
  );

  rbs_sync_cell #(.WIDTH(10)) u_records_sync (
    .clk (clk),
    .d   (records_released_gray),
    .q   (records_released_seen)
  );

  // The released counts are decoded into registers, the records in use are
  // registered before their compare, and the room for an epoch and a record
  // is registered from these and the opens and starts not yet in them, to
  // keep the credit arithmetic off the offset stage. The credits are seen up
  // to three cycles later, which only makes the room smaller.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      epochs_released[i] <= ^(epochs_released_seen >> i);
    end
    for (int i = 0; i < 10; i++) begin
      records_released[i] <= ^(records_released_seen >> i);
    end
  end

  // the open epoch holds an entry too
  assign entries_used = opened - epochs_released;
  assign records_used = started - records_released;
  assign start_now = pass_valid && pass_first;

  always_ff @(posedge clk) begin
    records_counted <= records_used;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_last <= 1'b0;
      entry_free <= 1'b0;
      record_free <= 1'b0;
    end else begin
      started_last <= start_now;
      entry_free <= open_now ? (entries_used < 7'(EPOCH_ENTRIES - 1)) : (entries_used < 7'(EPOCH_ENTRIES));
      if (started_last && start_now) begin
        record_free <= (records_counted < 10'd509);
      end else if (started_last || start_now) begin
        record_free <= (records_counted < 10'd510);
      end else begin
        record_free <= (records_counted < 10'd511);
      end
    end
  end

  // a packet start needs a record slot and, unless the pass ahead of it opens
  // an epoch that it can join, a free entry
  assign start_ok = entry_free && record_free;
  assign record_room = (pass_valid && pass_last) ? (epoch_records < 5'd15) : (epoch_records < 5'd16);

  // open with the first write or record after a close
  assign open_now = pass_valid && (pass_data || pass_last) && !epoch_open;
  assign records_after = epoch_records + 5'(pass_valid && pass_last);
  assign packet_open_after = pass_valid ? !pass_last : packet_open;

  // an epoch closes only when its markers can go out, and while a packet is
  // open only when its next pass can open another epoch
  assign close = epoch_open
              && (epoch_due || (records_after == 5'd16))
              && !closing_busy
              && (!packet_open_after || entry_free);
  assign close_records = records_after;
  assign close_packet_open = packet_open_after;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      epoch_open <= 1'b0;
      epoch_age <= '0;
      epoch_records <= '0;
      packet_open <= 1'b0;
    end else begin
      packet_open <= packet_open_after;
      if (close) begin
        epoch_open <= 1'b0;
        epoch_age <= '0;
        epoch_records <= '0;
      end else if (open_now) begin
        epoch_open <= 1'b1;
        epoch_age <= 8'd1;
        epoch_records <= records_after;
      end else if (epoch_open) begin
        epoch_age <= (epoch_age == 8'hff) ? epoch_age : epoch_age + 8'd1;
        epoch_records <= records_after;
      end
    end
  end

  // EPOCH_TIME of 0 acts as 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_limit <= 8'd1;
    end else if (open_now) begin
      epoch_limit <= (epoch_time == 8'd0) ? 8'd1 : epoch_time;
    end
  end

  // epoch_age >= epoch_limit, registered as the two move
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || close) begin
      epoch_due <= 1'b0;
    end else if (open_now) begin
      epoch_due <= (epoch_time <= 8'd1);
    end else if (epoch_open) begin
      epoch_due <= epoch_due || (epoch_age + 8'd1 == epoch_limit);
    end
  end

  always_ff @(posedge clk) begin
    if (link_clear) begin
      opened <= '0;
      started <= '0;
    end else begin
      if (open_now) begin
        opened <= opened + 7'd1;
      end
      if (start_now) begin
        started <= started + 10'd1;
      end
    end
  end

  entry_available : assert property (@(posedge clk) disable iff (!rst_n || !link_up)
    open_now |-> entry_free);

  record_slot_available : assert property (@(posedge clk) disable iff (!rst_n || !link_up)
    pass_valid && pass_first |-> records_used < 10'd512);

endmodule
