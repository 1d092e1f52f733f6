`timescale 1ns / 1ps

module tb_staging_buffer;

  logic clk_rx = 1'b0;
  logic clk_pcie = 1'b0;
  logic rx_rst_n = 1'b0;
  logic pcie_rst_n = 1'b0;
  logic rd_clear = 1'b1;

  always #0.4165 clk_rx = !clk_rx;

  initial begin
    #0.29;
    forever #0.5 clk_pcie = !clk_pcie;
  end

  logic         wr_en = 1'b0;
  logic [6:0]   wr_line = '0;
  logic [511:0] wr_data = '0;
  logic [511:0] wr_mask = '0;
  logic         info_en = 1'b0;
  logic [6:0]   info_line = '0;
  logic [7:0]   info_data = '0;
  logic [7:0]   head = '0;
  logic [7:0]   free_lines;
  logic         rd_en = 1'b0;
  logic [6:0]   rd_line = '0;
  logic [511:0] rd_data;
  logic [6:0]   info_rd_line = '0;
  logic [7:0]   info_rd_data;
  logic         release_valid = 1'b0;
  logic [6:0]   release_line = '0;
  logic [2:0]   release_count = '0;

  rbs_staging_buffer dut (
    .wr_clk        (clk_rx),
    .wr_rst_n      (rx_rst_n),
    .scan_en       (1'b0),
    .wr_en         (wr_en),
    .wr_line       (wr_line),
    .wr_data       (wr_data),
    .wr_mask       (wr_mask),
    .info_en       (info_en),
    .info_line     (info_line),
    .info_data     (info_data),
    .head          (head),
    .free_lines    (free_lines),
    .rd_clk        (clk_pcie),
    .rd_rst_n      (pcie_rst_n),
    .rd_clear      (rd_clear),
    .rd_en         (rd_en),
    .rd_line       (rd_line),
    .rd_data       (rd_data),
    .info_rd_line  (info_rd_line),
    .info_rd_data  (info_rd_data),
    .release_valid (release_valid),
    .release_line  (release_line),
    .release_count (release_count)
  );

  int errors = 0;
  int taken = 0;
  int freed = 0;
  logic [511:0] line_data [128];
  logic [7:0]   line_info [128];
  logic         released [128];

  // a group is a write's lines: start line and count
  int group_start [$];
  int group_count [$];

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // rx side: fill the ring, a write of one to five lines at a time, while
  // free_lines allows; the second half of each line goes in a second write
  task automatic fill(input int groups);
    for (int k = 0; k < groups; k++) begin
      int count;
      count = $urandom_range(5, 1);
      @(negedge clk_rx);
      while (int'(free_lines) < count) begin
        fill_waiting = 1'b1;
        @(negedge clk_rx);
      end
      fill_waiting = 1'b0;
      if (int'(free_lines) > 128 - (taken - freed)) begin
        fail($sformatf("free_lines %0d with %0d lines taken", free_lines, taken - freed));
      end
      for (int i = 0; i < count; i++) begin
        int line;
        line = (taken + i) % 128;
        line_data[line] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                           $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        wr_en = 1'b1;
        wr_line = 7'(line);
        wr_data = line_data[line];
        wr_mask = {{256{1'b0}}, {256{1'b1}}};
        info_en = (i == 0);
        info_line = 7'(line);
        line_info[line] = 8'($urandom());
        info_data = line_info[line];
        @(negedge clk_rx);
        info_en = 1'b0;
        wr_mask = {{256{1'b1}}, {256{1'b0}}};
        @(negedge clk_rx);
        wr_en = 1'b0;
      end
      group_start.push_back(taken % 128);
      group_count.push_back(count);
      taken += count;
      head = 8'(taken);
    end
  endtask

  // pcie side: read waiting writes and release them in random order, until
  // the rx side has stopped and no more than keep writes wait; a full ring
  // is drained further, since the tail may wait on any of the kept writes
  logic filling = 1'b0;
  logic fill_waiting = 1'b0;

  task automatic drain_random(input int keep);
    while (filling || group_start.size() > keep) begin
      int pick;
      int start;
      int count;
      if (group_start.size() <= keep && !(fill_waiting && group_start.size() != 0)) begin
        @(negedge clk_pcie);
        continue;
      end
      pick = $urandom_range(group_start.size() - 1);
      start = group_start[pick];
      count = group_count[pick];
      group_start.delete(pick);
      group_count.delete(pick);
      for (int i = 0; i < count; i++) begin
        @(negedge clk_pcie);
        rd_en = 1'b1;
        rd_line = 7'((start + i) % 128);
        info_rd_line = 7'(start);
        @(negedge clk_pcie);
        rd_en = 1'b0;
        if (rd_data !== line_data[(start + i) % 128]) begin
          fail($sformatf("line %0d read back wrong", (start + i) % 128));
        end
        if (info_rd_data !== line_info[start]) begin
          fail($sformatf("info of line %0d read back wrong", start));
        end
      end
      @(negedge clk_pcie);
      release_valid = 1'b1;
      release_line = 7'(start);
      release_count = 3'(count);
      for (int i = 0; i < count; i++) begin
        released[(start + i) % 128] = 1'b1;
      end
      @(negedge clk_pcie);
      release_valid = 1'b0;
    end
  endtask

  // the tail passes released lines only, in ring order
  always @(posedge clk_pcie) begin
    if (pcie_rst_n && !rd_clear) begin
      if (dut.advance) begin
        if (!released[dut.tail[6:0]]) begin
          fail($sformatf("tail passed line %0d before its release", dut.tail[6:0]));
        end
        released[dut.tail[6:0]] = 1'b0;
        freed++;
      end
    end
  end

  initial begin
    for (int i = 0; i < 128; i++) begin
      released[i] = 1'b0;
    end
    repeat (4) @(negedge clk_pcie);
    rx_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    repeat (2) @(negedge clk_pcie);
    rd_clear = 1'b0;

    // out of order releases with a full ring, then a wrap of the pointers
    for (int round = 0; round < 12; round++) begin
      filling = 1'b1;
      fork
        begin
          fill(60);
          filling = 1'b0;
        end
        drain_random(8);
      join
      drain_random(0);
    end
    fill(20);
    drain_random(0);

    // the tail moves one line per cycle, so it may still be catching up
    repeat (200) @(negedge clk_rx);
    if (int'(free_lines) != 128) begin
      fail($sformatf("free_lines %0d after every line was released", free_lines));
    end
    $display("lines taken %0d, freed %0d", taken, freed);

    // the ring empties on a clear of the read side
    fill(10);
    @(negedge clk_pcie);
    rd_clear = 1'b1;
    repeat (3) @(negedge clk_pcie);
    rd_clear = 1'b0;
    group_start.delete();
    group_count.delete();
    taken = 0;
    freed = 0;
    head = '0;
    for (int i = 0; i < 128; i++) begin
      released[i] = 1'b0;
    end
    repeat (10) @(negedge clk_rx);
    if (int'(free_lines) != 128) begin
      fail($sformatf("free_lines %0d after a clear", free_lines));
    end
    fill(30);
    drain_random(0);

    if (errors == 0) begin
      $display("PASS tb_staging_buffer");
    end else begin
      $display("FAIL tb_staging_buffer: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_staging_buffer: time limit");
    $error("time limit");
    $finish;
  end

endmodule
