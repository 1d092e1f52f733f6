`timescale 1ns / 1ps

module tb_passthrough;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [575:0] rdc_s_data = '0;
  logic [575:0] rdc_n_data;
  logic [575:0] model_south = '0;
  logic [575:0] model_north = '0;
  int           errors = 0;
  int           zero_cycles = 0;

  always #0.5 clk = !clk;

  rbs_passthrough dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rdc_s_data (rdc_s_data),
    .rdc_n_data (rdc_n_data)
  );

  function automatic logic [575:0] random_word();
    logic [575:0] word;
    for (int i = 0; i < 18; i++) begin
      word[32*i +: 32] = $urandom();
    end
    return word;
  endfunction

  // two stages, the south one cleared in reset and the output zero while
  // the reset is low; the reset falls and rises 100 ps after an edge
  always @(posedge clk) begin
    model_south <= rst_n ? rdc_s_data : '0;
    model_north <= model_south;
  end

  always @(negedge clk) begin
    if (rdc_n_data !== (rst_n ? model_north : '0)) begin
      errors++;
      $display("ERROR at %0t: output differs from two stages", $time);
    end
    if (rdc_n_data === '0) begin
      zero_cycles++;
    end
    rdc_s_data = random_word();
  end

  task automatic reset_for(input int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (50) @(posedge clk);
    zero_cycles = 0;
    reset_for(4);
    repeat (50) @(posedge clk);
    // a reset held over four edges gives four cycles of zero in reset and
    // two after it, while the cleared south stage drains
    if (zero_cycles != 6) begin
      errors++;
      $display("ERROR: output zero for %0d cycles around a four-cycle reset", zero_cycles);
    end
    if (errors == 0) begin
      $display("PASS tb_passthrough");
    end else begin
      $display("FAIL tb_passthrough: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
