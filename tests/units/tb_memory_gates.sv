// Unit bench of the memory wrappers' clock gates (design specification,
// sections Memories and Verification). Every wrapper of the block is driven from
// one clock with random accesses:
//   - with test_enable low, each macro clock pin must rise on exactly the
//     clock edges whose port enable was high, so that the macro's internal
//     power is charged only for accesses;
//   - with test_enable high (scan shift and capture), every edge must pass;
//   - the queue-state copy without a read gate (READ_GATED = 0) must see
//     every edge on its read clock;
//   - every read must return what a reference memory holds, so that no
//     access is lost behind a gate.
// Ends with PASS, or FAIL and the count of misses.
`timescale 1ns/1ps

module tb_memory_gates;

  localparam int FUNCTIONAL_CYCLES = 3000;
  localparam int TEST_CYCLES = 300;

  logic clk;
  logic test_enable = 1'b0;
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // command queue: 64 x 64 register file
  logic        q_wr_en = 1'b0, q_rd_en = 1'b0;
  logic [5:0]  q_wr_addr = '0, q_rd_addr = '0;
  logic [63:0] q_wr_data = '0, q_rd_data;
  // staging lane and queue state: 128 x 64 register file, read gated or not
  logic        s_wr_en = 1'b0, s_rd_en = 1'b0, f_wr_en = 1'b0, f_rd_en = 1'b0;
  logic [6:0]  s_wr_addr = '0, s_rd_addr = '0, f_wr_addr = '0, f_rd_addr = '0;
  logic [63:0] s_wr_data = '0, s_wr_mask = '1, s_rd_data;
  logic [63:0] f_wr_data = '0, f_wr_mask = '1, f_rd_data;
  // descriptor bank and record bank: single-port RAMs
  logic         d_en = 1'b0, d_wr = 1'b0, r_en = 1'b0, r_wr = 1'b0;
  logic [7:0]   d_addr = '0, r_addr = '0;
  logic [127:0] d_wr_data = '0, d_rd_data;
  logic [63:0]  r_wr_data = '0, r_rd_data;

  rbs_ram_regfile_64x64 u_queue (
    .wr_clk (clk), .wr_en (q_wr_en), .wr_addr (q_wr_addr), .wr_data (q_wr_data),
    .rd_clk (clk), .rd_en (q_rd_en), .rd_addr (q_rd_addr), .rd_data (q_rd_data),
    .test_enable (test_enable)
  );

  rbs_ram_regfile_128x64 #(.READ_GATED(1)) u_staging (
    .wr_clk (clk), .wr_en (s_wr_en), .wr_addr (s_wr_addr), .wr_data (s_wr_data),
    .wr_mask (s_wr_mask), .rd_clk (clk), .rd_en (s_rd_en), .rd_addr (s_rd_addr),
    .rd_data (s_rd_data), .test_enable (test_enable)
  );

  rbs_ram_regfile_128x64 #(.READ_GATED(0)) u_state (
    .wr_clk (clk), .wr_en (f_wr_en), .wr_addr (f_wr_addr), .wr_data (f_wr_data),
    .wr_mask (f_wr_mask), .rd_clk (clk), .rd_en (f_rd_en), .rd_addr (f_rd_addr),
    .rd_data (f_rd_data), .test_enable (test_enable)
  );

  rbs_ram_256x128 u_descriptor (
    .clk (clk), .en (d_en), .wr (d_wr), .addr (d_addr), .wr_data (d_wr_data),
    .rd_data (d_rd_data), .test_enable (test_enable)
  );

  rbs_ram_256x64 u_record (
    .clk (clk), .en (r_en), .wr (r_wr), .addr (r_addr), .wr_data (r_wr_data),
    .rd_data (r_rd_data), .test_enable (test_enable)
  );

  // rising edges seen at each macro clock pin, and those the enables ask for
  typedef enum int {
    Q_W, Q_R, S_W, S_R, F_W, F_R, D_C, R_C, PINS
  } pin_t;
  string pin_name [PINS] = '{
    "command queue wclk", "command queue rclk", "staging wclk", "staging rclk",
    "queue state wclk", "queue state rclk (ungated)", "descriptor clk", "record clk"
  };
  int seen_q_w, seen_q_r, seen_s_w, seen_s_r;  // two-state, from 0
  int seen_f_w, seen_f_r, seen_d_c, seen_r_c;
  int wanted [PINS];
  int misses = 0;

  always @(posedge u_queue.u_macro.wclk) seen_q_w <= seen_q_w + 1;
  always @(posedge u_queue.u_macro.rclk) seen_q_r <= seen_q_r + 1;
  always @(posedge u_staging.u_macro.wclk) seen_s_w <= seen_s_w + 1;
  always @(posedge u_staging.u_macro.rclk) seen_s_r <= seen_s_r + 1;
  always @(posedge u_state.u_macro.wclk) seen_f_w <= seen_f_w + 1;
  always @(posedge u_state.u_macro.rclk) seen_f_r <= seen_f_r + 1;
  always @(posedge u_descriptor.u_macro.clk) seen_d_c <= seen_d_c + 1;
  always @(posedge u_record.u_macro.clk) seen_r_c <= seen_r_c + 1;

  always @(posedge clk) begin
    wanted[Q_W] <= wanted[Q_W] + int'(q_wr_en || test_enable);
    wanted[Q_R] <= wanted[Q_R] + int'(q_rd_en || test_enable);
    wanted[S_W] <= wanted[S_W] + int'(s_wr_en || test_enable);
    wanted[S_R] <= wanted[S_R] + int'(s_rd_en || test_enable);
    wanted[F_W] <= wanted[F_W] + int'(f_wr_en || test_enable);
    wanted[F_R] <= wanted[F_R] + 1;
    wanted[D_C] <= wanted[D_C] + int'(d_en || test_enable);
    wanted[R_C] <= wanted[R_C] + int'(r_en || test_enable);
  end

  // reference memories and the read data expected after each read edge
  logic [63:0]  q_ref [64];
  logic [63:0]  s_ref [128];
  logic [63:0]  f_ref [128];
  logic [127:0] d_ref [256];
  logic [63:0]  r_ref [256];
  logic [63:0]  q_expect, s_expect, f_expect, r_expect;
  logic [127:0] d_expect;
  bit q_check, s_check, f_check, d_check, r_check;
  int reads = 0;

  always @(posedge clk) begin
    q_check <= q_rd_en;
    s_check <= s_rd_en;
    f_check <= f_rd_en;
    d_check <= d_en && !d_wr;
    r_check <= r_en && !r_wr;
    if (q_rd_en) q_expect <= q_ref[q_rd_addr];
    if (s_rd_en) s_expect <= s_ref[s_rd_addr];
    if (f_rd_en) f_expect <= f_ref[f_rd_addr];
    if (d_en && !d_wr) d_expect <= d_ref[d_addr];
    if (r_en && !r_wr) r_expect <= r_ref[r_addr];
    if (q_wr_en) q_ref[q_wr_addr] <= q_wr_data;
    if (s_wr_en) s_ref[s_wr_addr] <= (s_ref[s_wr_addr] & ~s_wr_mask) | (s_wr_data & s_wr_mask);
    if (f_wr_en) f_ref[f_wr_addr] <= (f_ref[f_wr_addr] & ~f_wr_mask) | (f_wr_data & f_wr_mask);
    if (d_en && d_wr) d_ref[d_addr] <= d_wr_data;
    if (r_en && r_wr) r_ref[r_addr] <= r_wr_data;
  end

  task automatic compare(string name, logic [127:0] got, logic [127:0] expected);
    reads++;
    if (got !== expected) begin
      misses++;
      if (misses <= 10) $display("ERROR %0t: %s read %h, expected %h", $time, name, got, expected);
    end
  endtask

  always @(negedge clk) begin
    if (q_check) compare("command queue", {64'd0, q_rd_data}, {64'd0, q_expect});
    if (s_check) compare("staging", {64'd0, s_rd_data}, {64'd0, s_expect});
    if (f_check) compare("queue state", {64'd0, f_rd_data}, {64'd0, f_expect});
    if (d_check) compare("descriptor", d_rd_data, d_expect);
    if (r_check) compare("record", {64'd0, r_rd_data}, {64'd0, r_expect});
  end

  function automatic logic [127:0] wide_random();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // one cycle of stimulus, applied at the falling edge; each enable is high
  // with the given percentage
  task automatic drive(int percent, bit fill, int index);
    @(negedge clk);
    if (fill) begin
      // every word written once, so that every later read has a known value
      q_wr_en = index < 64; q_wr_addr = 6'(index); q_rd_en = 1'b0;
      s_wr_en = index < 128; s_wr_addr = 7'(index); s_rd_en = 1'b0; s_wr_mask = '1;
      f_wr_en = index < 128; f_wr_addr = 7'(index); f_rd_en = 1'b0; f_wr_mask = '1;
      d_en = 1'b1; d_wr = 1'b1; d_addr = 8'(index);
      r_en = 1'b1; r_wr = 1'b1; r_addr = 8'(index);
    end else begin
      q_wr_en = ($urandom_range(99) < percent); q_wr_addr = 6'($urandom());
      q_rd_en = ($urandom_range(99) < percent); q_rd_addr = 6'($urandom());
      s_wr_en = ($urandom_range(99) < percent); s_wr_addr = 7'($urandom());
      s_rd_en = ($urandom_range(99) < percent); s_rd_addr = 7'($urandom());
      s_wr_mask = {$urandom(), $urandom()};
      f_wr_en = ($urandom_range(99) < percent); f_wr_addr = 7'($urandom());
      f_rd_en = ($urandom_range(99) < percent); f_rd_addr = 7'($urandom());
      f_wr_mask = {$urandom(), $urandom()};
      d_en = ($urandom_range(99) < percent); d_wr = 1'($urandom_range(1)); d_addr = 8'($urandom());
      r_en = ($urandom_range(99) < percent); r_wr = 1'($urandom_range(1)); r_addr = 8'($urandom());
    end
    q_wr_data = 64'(wide_random());
    s_wr_data = 64'(wide_random());
    f_wr_data = 64'(wide_random());
    d_wr_data = wide_random();
    r_wr_data = 64'(wide_random());
  endtask

  task automatic check_counts(string phase);
    int seen [PINS];
    seen = '{seen_q_w, seen_q_r, seen_s_w, seen_s_r, seen_f_w, seen_f_r, seen_d_c, seen_r_c};
    for (int pin = 0; pin < PINS; pin++) begin
      if (seen[pin] != wanted[pin]) begin
        misses++;
        $display("ERROR %s: %s rose %0d times, the enables asked for %0d", phase, pin_name[pin],
                 seen[pin], wanted[pin]);
      end else begin
        $display("%s: %s rose %0d times, as the enables asked", phase, pin_name[pin], seen[pin]);
      end
    end
  endtask

  initial begin
    // fill every word with test_enable low
    for (int index = 0; index < 256; index++) drive(0, 1'b1, index);
    // random accesses, about a third of the cycles on each port
    for (int cycle = 0; cycle < FUNCTIONAL_CYCLES; cycle++) drive(30, 1'b0, cycle);
    // the same with few accesses, where an ungated clock costs most
    for (int cycle = 0; cycle < FUNCTIONAL_CYCLES; cycle++) drive(3, 1'b0, cycle);
    @(negedge clk);
    q_wr_en = 1'b0; q_rd_en = 1'b0; s_wr_en = 1'b0; s_rd_en = 1'b0;
    f_wr_en = 1'b0; f_rd_en = 1'b0; d_en = 1'b0; r_en = 1'b0;
    @(negedge clk);
    check_counts("test_enable low");
    // scan shift and capture: every edge passes whatever the enables
    test_enable = 1'b1;
    for (int cycle = 0; cycle < TEST_CYCLES; cycle++) drive(10, 1'b0, cycle);
    @(negedge clk);
    q_wr_en = 1'b0; q_rd_en = 1'b0; s_wr_en = 1'b0; s_rd_en = 1'b0;
    f_wr_en = 1'b0; f_rd_en = 1'b0; d_en = 1'b0; r_en = 1'b0;
    @(negedge clk);
    check_counts("test_enable high");
    if (reads == 0) begin
      $display("FAIL: no read was checked");
      $fatal(1);
    end
    if (misses != 0) begin
      $display("FAIL: %0d misses over %0d reads and %0d clock pins", misses, reads, PINS);
      $fatal(1);
    end
    $display("PASS: %0d reads matched, every macro clock pin rose on the enabled edges alone with test_enable low and on every edge with it high",
             reads);
    $finish;
  end

endmodule
