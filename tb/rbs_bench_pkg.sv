package rbs_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // the bench draws from its own generator, which the reseeding of $urandom in gate-level runs leaves alone
  class rbs_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1)
        return 0;
      value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [511:0] wide();
      logic [511:0] value = '0;
      for (int i = 0; i < 8; i++)
        value[64 * i +: 64] = next();
      return value;
    endfunction
  endclass

  class rbs_stimulus;
    int queue = 0;
    int length = 0;
    byte unsigned data[];
    int gap = 0;
    int idle_percent = 0;
    int expectation = -1;

    function void fill(rbs_random random);
      longint unsigned word;
      data = new[length];
      for (int i = 0; i < length; i++) begin
        if (i % 8 == 0)
          word = random.next();
        data[i] = word[8 * (i % 8) +: 8];
      end
    endfunction
  endclass

  class rbs_supply;
    int queue = 0;
    longint ready_cycle = 0;
  endclass

  class rbs_completion;
    int tag = 0;
    bit error = 0;
    realtime due = 0.0;
    bit held = 0;
  endclass

  // a buffer that the next refill of a queue must use
  class rbs_buffer_plan;
    int gpu = 0;
    int length = 0;
    longint page_offset = -1;
  endclass

  // what the PCIe side does with the next flush read that matches
  class rbs_flush_plan;
    int gpu = -1;
    bit lose = 0;
    bit error = 0;
    realtime delay = -1.0;
    bit late = 0;
  endclass

endpackage
