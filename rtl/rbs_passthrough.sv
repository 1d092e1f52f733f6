module rbs_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [575:0] rdc_s_data,
  output logic [575:0] rdc_n_data
);

  logic [575:0] south_q;

  // the floorplan finds these two stages by instance name and places
  // u_south along the south edge and u_north along the north edge
  rbs_pipe_stage #(.WIDTH(576)) u_south (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rdc_s_data),
    .q     (south_q)
  );

  rbs_pipe_stage #(.WIDTH(576)) u_north (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (south_q),
    .q     (rdc_n_data)
  );

endmodule
