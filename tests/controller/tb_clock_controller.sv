module tb_clock_controller;

  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime SCAN_PERIOD = 10000.0;
  localparam realtime TOLERANCE = 0.5;

  logic clk_func = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic test_two_pulses = 1'b0;
  logic clk_out;

  rbs_clock_controller dut (
    .clk_func        (clk_func),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .test_two_pulses (test_two_pulses),
    .clk_out         (clk_out)
  );

  // clocks
  realtime func_period = 833.0;
  realtime func_delay = 0.0;
  bit func_running = 1'b0;
  bit scan_running = 1'b0;

  initial begin
    forever begin
      wait (func_running);
      #(func_delay);
      while (func_running) begin
        clk_func = 1'b1;
        #(func_period / 2.0);
        clk_func = 1'b0;
        #(func_period / 2.0);
      end
    end
  end

  initial begin
    forever begin
      wait (scan_running);
      while (scan_running) begin
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b0;
        #(SCAN_PERIOD / 2.0);
      end
    end
  end

  // pulse monitor
  bit armed;
  int errors;
  int checks;
  int func_pulses;
  int scan_pulses;
  int scan_edges_enabled;
  realtime last_rise;
  realtime last_fall;
  realtime first_func_rise;
  realtime second_func_rise;
  bit seen_fall;
  string scenario;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s at %0.1f ps: %s", scenario, $realtime, message);
    end
  endtask

  initial forever begin
    @(posedge clk_out);
    if (armed) begin
      checks++;
      if (seen_fall && ($realtime - last_fall) < func_period / 2.0 - TOLERANCE) begin
        fail($sformatf("low phase of %0.1f ps", $realtime - last_fall));
      end
    end
    last_rise = $realtime;
  end

  initial forever begin
    realtime width;
    @(negedge clk_out);
    width = $realtime - last_rise;
    if (armed) begin
      checks++;
      if (width < func_period / 2.0 - TOLERANCE) begin
        fail($sformatf("pulse of %0.1f ps", width));
      end else if (width < func_period / 2.0 + TOLERANCE) begin
        func_pulses++;
        if (func_pulses == 1) begin
          first_func_rise = last_rise;
        end else if (func_pulses == 2) begin
          second_func_rise = last_rise;
        end
      end else if (width > SCAN_PERIOD / 2.0 - TOLERANCE && width < SCAN_PERIOD / 2.0 + TOLERANCE) begin
        scan_pulses++;
      end else begin
        fail($sformatf("merged pulse of %0.1f ps", width));
      end
    end
    last_fall = $realtime;
    seen_fall = 1'b1;
  end

  initial forever begin
    @(clk_out);
    if (armed && $isunknown(clk_out)) begin
      fail("clk_out unknown");
    end
  end

  initial forever begin
    @(posedge scan_clk);
    if (armed && test_mode && scan_en) begin
      scan_edges_enabled++;
    end
  end

  // one shift, capture, shift sequence
  task automatic run_capture(input realtime period, input realtime phase, input realtime scan_en_delay,
                             input int pulses, input int capture_cycles);
    scenario = $sformatf("[T=%0.0f phase=%0.1f scan_en+%0.0f pulses=%0d capture=%0d]",
                         period, phase, scan_en_delay, pulses, capture_cycles);
    func_period = period;
    func_delay = phase;
    test_mode = 1'b1;
    scan_en = 1'b1;
    test_two_pulses = (pulses == 2);

    // both clocks start with the func clock phase behind scan_clk
    fork
      scan_running = 1'b1;
      func_running = 1'b1;
    join
    repeat (2) @(posedge scan_clk);
    @(negedge scan_clk);
    #1;
    func_pulses = 0;
    scan_pulses = 0;
    scan_edges_enabled = 0;
    seen_fall = 1'b0;
    armed = 1'b1;

    // shift
    repeat (2) @(posedge scan_clk);
    #(scan_en_delay);

    // capture
    scan_en = 1'b0;
    repeat (capture_cycles) @(posedge scan_clk);
    #(scan_en_delay);
    scan_en = 1'b1;

    // shift again, then let both clocks stop low
    repeat (3) @(posedge scan_clk);
    @(negedge scan_clk);
    #1;
    armed = 1'b0;
    scan_running = 1'b0;
    func_running = 1'b0;
    #(2.0 * SCAN_PERIOD);

    checks += 3;
    if (func_pulses != pulses) begin
      fail($sformatf("%0d functional pulses, expected %0d", func_pulses, pulses));
    end
    if (pulses == 2 && func_pulses == 2) begin
      if (second_func_rise - first_func_rise > period + TOLERANCE ||
          second_func_rise - first_func_rise < period - TOLERANCE) begin
        fail($sformatf("pulses %0.1f ps apart", second_func_rise - first_func_rise));
      end
    end
    if (scan_pulses != scan_edges_enabled) begin
      fail($sformatf("%0d scan pulses for %0d enabled scan edges", scan_pulses, scan_edges_enabled));
    end
  endtask

  // functional mode passes clk_func
  task automatic run_functional(input realtime period, input realtime phase);
    int mismatches;
    scenario = $sformatf("[func T=%0.0f phase=%0.1f]", period, phase);
    func_period = period;
    func_delay = phase;
    test_mode = 1'b0;
    scan_en = 1'b0;
    fork
      scan_running = 1'b1;
      func_running = 1'b1;
    join
    repeat (3) @(posedge clk_func);
    mismatches = 0;
    repeat (40) begin
      @(clk_func);
      #1;
      checks++;
      if (clk_out !== clk_func) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("clk_out differs from clk_func %0d times", mismatches));
    end
    @(negedge clk_func);
    scan_running = 1'b0;
    func_running = 1'b0;
    #(2.0 * SCAN_PERIOD);
  endtask

  // clk_rx of the fast and the base grade, and clk_pcie (the same in both)
  realtime periods [3] = '{769.0, 833.0, 1000.0};
  realtime scan_en_delays [5] = '{50.0, 2500.0, 5000.0, 7500.0, 9700.0};
  int scenarios;

  initial begin
    errors = 0;
    checks = 0;
    scenarios = 0;
    armed = 1'b0;
    #(SCAN_PERIOD);
    foreach (periods[p]) begin
      run_functional(periods[p], 0.0);
      run_functional(periods[p], 300.0);
      for (int step = 0; step < 6; step++) begin
        realtime phase;
        phase = (step < 5) ? periods[p] * step / 5.0 : 1.0;
        foreach (scan_en_delays[d]) begin
          for (int pulses = 1; pulses <= 2; pulses++) begin
            for (int capture_cycles = 1; capture_cycles <= 2; capture_cycles++) begin
              run_capture(periods[p], phase, scan_en_delays[d], pulses, capture_cycles);
              scenarios++;
            end
          end
        end
      end
    end
    if (errors == 0) begin
      $display("PASS: clock controller, %0d capture sequences, %0d checks", scenarios, checks);
    end else begin
      $display("FAIL: clock controller, %0d errors in %0d checks", errors, checks);
      $fatal(1, "clock controller simulation failed");
    end
    $finish;
  end

endmodule
