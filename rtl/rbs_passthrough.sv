module rbs_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [575:0] rdc_s_data,
  output logic [575:0] rdc_n_data
);

  logic [575:0] south_q;
  logic [575:0] north_q;

  // the floorplan finds these two stages by instance name and places
  // u_south along the south edge and u_north along the north edge
  rbs_pipe_stage #(.WIDTH(576)) u_south (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rdc_s_data),
    .q     (south_q)
  );

  // The north stage has no reset of its own. Its output is masked with the
  // reset instead, which is zero from the assertion, and the cleared south
  // stage leaves zeros in it for the release.
  rbs_pipe_stage #(.WIDTH(576), .SYNC_RESET(1'b0)) u_north (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (south_q),
    .q     (north_q)
  );

  assign rdc_n_data = north_q & {576{rst_n}};

endmodule
