module rbs_config_copy #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             between,
  input  logic [WIDTH-1:0] values_async,
  input  logic             update_req_async,
  output logic             update_ack,
  output logic             load_req,
  output logic [WIDTH-1:0] values,
  output logic             loaded
);

  logic request_seen;

  rbs_sync_cell u_request_sync (
    .clk (clk),
    .d   (update_req_async),
    .q   (request_seen)
  );

  // values_async is held by clk_cfg while the request is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      values <= RESET_VALUE;
      load_req <= 1'b1;
      update_ack <= 1'b0;
    end else if (request_seen && !update_ack && (between || !loaded)) begin
      values <= values_async;
      load_req <= 1'b0;
      update_ack <= 1'b1;
    end else if (!request_seen) begin
      update_ack <= 1'b0;
    end
  end

  // load_req crosses to clk_cfg straight from its flop
  assign loaded = !load_req;

  load_only_on_request : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && values != $past(values) |-> $past(request_seen));

endmodule
