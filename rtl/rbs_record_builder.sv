module rbs_record_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,

  input  logic        pass_valid,
  input  logic        pass_first,
  input  logic        pass_last,
  input  logic [6:0]  pass_bytes,
  input  logic [6:0]  pass_queue,
  input  logic [13:0] pass_record_offset,
  input  logic [15:0] pass_record_buffer,
  input  logic        pass_truncated,
  input  logic        pass_record_next,
  input  logic [9:0]  pass_record_sequence,

  output logic        room,
  output logic        truncated_event,

  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_ready
);

  logic [13:0] packet_bytes;
  logic [13:0] length;
  logic        push;
  logic        pop;
  logic [63:0] record;
  logic [63:0] first;
  logic [63:0] second;
  logic [1:0]  count;

  assign length = (pass_first ? 14'd0 : packet_bytes) + 14'(pass_bytes);

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      packet_bytes <= length;
    end
  end

  assign push = pass_valid && pass_last;
  assign record = {pass_record_sequence, pass_record_next, 1'b0, pass_truncated, pass_record_buffer, pass_record_offset, length, pass_queue};
  assign truncated_event = push && pass_truncated;

  // two records wait for the crossing FIFO; the first one drives the output
  assign pop = record_valid && record_ready;
  assign room = push ? (count == 2'd0) : (count != 2'd2);
  assign record_valid = (count != 2'd0);
  assign record_data = first;

  always_ff @(posedge clk) begin
    if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
      first <= record;
    end else if (pop) begin
      first <= second;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      second <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      count <= '0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  push_with_room : assert property (@(posedge clk) disable iff (!rst_n || !link_up)
    push |-> (count != 2'd2) || pop);

endmodule
