package rbs_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int GPUS = 8;
  localparam int QUEUES = 128;
  localparam int SLOTS = 4;
  localparam longint PAGE_BYTES = 4096;
  localparam int MAX_ENTRIES = 48;

  int unsigned failures;
  int unsigned failure_print_limit = 40;

  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= failure_print_limit) begin
      $display("BENCH FAIL at %s: %s", now_ns(), message);
      $error("%s", message);
    end
  endfunction

  function automatic void note(string message);
    $display("%s: %s", now_ns(), message);
  endfunction

  function automatic int count_in(ref realtime events[$], input realtime after, input realtime upto);
    int total = 0;
    for (int i = events.size() - 1; i >= 0; i--) begin
      if (events[i] <= after)
        break;
      if (events[i] <= upto)
        total++;
    end
    return total;
  endfunction

  typedef class rbs_packet;

  class rbs_descriptor;
    longint address = 0;
    int length = 0;
    int gpu = 0;
    int buffer_id = 0;
    realtime arrival = 0.0;

    function void decode(logic [127:0] data, realtime now);
      address = longint'({data[47:6], 6'b0});
      length = int'({data[62:54], 6'b0});
      gpu = int'(data[65:63]);
      buffer_id = int'(data[81:66]);
      arrival = now;
    endfunction
  endclass

  // bytes of one packet that land in one buffer
  class rbs_piece;
    rbs_packet packet;
    int gpu = 0;
    longint address = 0;
    longint buffer_end = 0;
    int first_byte = 0;
    int length = 0;
    int written = 0;
    bit closed = 0;
    bit old = 0;
    realtime old_deadline = 0.0;
    realtime first_byte_time = 0.0;
    realtime first_write_sop = 0.0;
    bit first_write_seen = 0;
  endclass

  class rbs_packet;
    int id = 0;
    int queue = 0;
    int length = 0;
    byte unsigned data[];
    int accepted = 0;
    int sequence_number = 0;
    realtime sop_time = 0.0;
    realtime eop_time = 0.0;
    bit [1:0] limits = '0;
    int written_length = 0;
    bit truncated = 0;
    bit next_buffer = 0;
    bit has_buffer = 0;
    int offset = 0;
    int buffer_id = 0;
    bit ended = 0;
    bit dropped = 0;
    bit released = 0;
    int expect_flush_error = 0;
    rbs_piece pieces[$];
    realtime last_eop[GPUS] = '{default: 0.0};
    bit [GPUS-1:0] gpus = '0;
    int beats = 0;
    int phase = 0;
  endclass

  typedef class rbs_choice;

  class rbs_queue;
    rbs_descriptor held[$];
    rbs_descriptor taken[$];
    rbs_descriptor current;
    int offset = 0;
    int owed = 0;
    bit uncertain = 0;
    bit requested = 0;
    realtime last_segment_time = 0.0;

    // states that a reset of clk_pcie may have left, until a packet shows which one
    rbs_choice choices[$];
    rbs_packet trial;

    function void clear();
      held.delete();
      taken.delete();
      current = null;
      offset = 0;
      owed = 0;
      uncertain = 0;
      requested = 0;
      last_segment_time = -1.0e9;
      choices.delete();
      trial = null;
    endfunction

    function bit settled();
      return !uncertain && choices.size() == 0 && trial == null;
    endfunction

    // the state before the given step, with the descriptors taken since then back in front of held
    function rbs_queue rewound(rbs_descriptor step_current, int step_offset, int step_taken);
      rbs_queue q = new;
      q.current = step_current;
      q.offset = step_offset;
      for (int i = 0; i < step_taken; i++)
        q.taken.push_back(taken[i]);
      for (int i = step_taken; i < taken.size(); i++)
        q.held.push_back(taken[i]);
      foreach (held[i])
        q.held.push_back(held[i]);
      q.owed = owed;
      q.requested = requested;
      q.last_segment_time = last_segment_time;
      return q;
    endfunction

    function void adopt(rbs_queue q);
      held = q.held;
      taken = q.taken;
      current = q.current;
      offset = q.offset;
      choices.delete();
      trial = null;
    endfunction

    function bit current_full();
      if (current == null)
        return 0;
      return offset >= current.length;
    endfunction

    function int live();
      if (current == null)
        return held.size();
      return held.size() + ((offset < current.length) ? 1 : 0);
    endfunction

    // bytes that packets can still place without a further refill
    function longint room();
      longint total = 0;
      if (current != null)
        total = current.length - offset;
      foreach (held[i])
        total += held[i].length;
      return total;
    endfunction
  endclass

  // one placement step: a segment, or the rest of a segment after a buffer end
  class rbs_step;
    int segment = 0;
    int queue = 0;
    rbs_packet packet;
    int first_byte = 0;
    rbs_descriptor current;
    int offset = 0;
    int taken = 0;
    bit stale = 0;
  endclass

  // a queue state left by a link drop, with the cut points (steps placed) that give it
  class rbs_choice;
    rbs_descriptor current;
    int offset = 0;
    int taken = 0;
    int cut_low = 0;
    int cut_high = 0;
    rbs_queue queue;
    rbs_packet packet;
  endclass

  class rbs_flush;
    int tag = 0;
    int gpu = 0;
    realtime raise_time = 0.0;
    realtime request_time = 0.0;
    realtime done_time = 0.0;
    realtime timeout_ns = 0.0;
    realtime cancel_time = 0.0;
    bit done = 0;
    bit error = 0;
    bit cancelled = 0;

    // a reset of clk_pcie takes the PCIe controller with it, so the read neither returns nor times out
    function bit timed_out_by(realtime now);
      if (request_time + timeout_ns >= now)
        return 0;
      if (cancelled && cancel_time <= request_time + timeout_ns)
        return 0;
      return !done || done_time > request_time + timeout_ns;
    endfunction

    // the block may count its time-out a few cycles apart from the bench
    function bit failed_by(realtime now, output realtime when);
      if (done && error && done_time < now) begin
        when = done_time;
        return 1;
      end
      if (timed_out_by(now + 4.0)) begin
        when = request_time + timeout_ns;
        return 1;
      end
      return 0;
    endfunction
  endclass

  class rbs_write;
    int gpu = 0;
    longint address = 0;
    int length = 0;
    int queue = 0;
    bit last = 0;
    byte unsigned data[];
    int beats = 0;
    realtime present_time = 0.0;
    realtime sop_time = 0.0;
    realtime eop_time = 0.0;
  endclass

  class rbs_memory;
    byte unsigned bytes[longint];
  endclass

  class rbs_model;
    rbs_queue queues[QUEUES];
    rbs_piece pending[GPUS][$];
    rbs_packet records[$];
    rbs_packet old_records[$];
    realtime old_records_deadline = 0.0;
    rbs_packet open;
    rbs_flush flushes[GPUS][$];
    rbs_flush outstanding[int];
    rbs_memory memory[GPUS];
    int sequence_next = 0;
    int packet_ids = 0;
    int sweep_next = 0;
    int phase = 0;

    // packets open when rst_pcie_n falls or started after it, before the clk_rx side has seen the link drop
    bit link_dropping = 0;
    rbs_packet after_link_reset[$];

    // placement steps of the last segments, and the cut points still open after a link drop
    rbs_step steps[$];
    int segments_kept = 0;
    int window_start = 0;
    int cut_low = 0;
    int cut_high = 0;
    rbs_packet trials[$];

    // clk_rx copy of payload_128 and the register behind it
    bit payload_128 = 0;
    bit payload_pending = 0;
    bit payload_pending_value = 0;
    realtime payload_change_time = 0.0;
    bit register_payload_128 = 0;

    // clk_pcie copy of FLUSH_TIMEOUT
    int flush_timeout_cycles = 'h1000;
    bit [15:0] register_flush_timeout = 'h1000;
    real pcie_period_ns = 1.0;
    realtime last_deadline = -1.0e9;

    // counter events since the start of the run
    realtime packet_events[$];
    realtime truncated_events[$];
    realtime dropped_events[$];
    realtime flush_error_events[$];
    realtime unexpected_events[$];
    realtime record_events[$];
    realtime quarantine_failures[$];
    realtime counter_base_high = -1.0e9;
    realtime counter_base_low = -1.0e9;

    // figures
    realtime latency_worst = 0.0;
    int latency_samples = 0;
    bit latency_enable = 0;
    int writes_checked = 0;
    longint bytes_checked = 0;
    int records_checked = 0;
    int truncated_records = 0;
    int flush_error_records = 0;
    int released_beats[$];
    int released_phase[$];

    function new();
      foreach (queues[i]) begin
        queues[i] = new;
        queues[i].clear();
      end
      foreach (memory[g])
        memory[g] = new;
    endfunction

    // configuration seen by the block

    // a write to any control register publishes all of them to both copies
    function void control_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, realtime now);
      bit effective = payload_pending ? payload_pending_value : payload_128;
      if (address[11:2] == 0 && strobe[0])
        register_payload_128 = data[0];
      if (address[11:2] == 2) begin
        if (strobe[0])
          register_flush_timeout[7:0] = data[7:0];
        if (strobe[1])
          register_flush_timeout[15:8] = data[15:8];
      end
      if (address[11:2] > 2)
        return;
      flush_timeout_cycles = (register_flush_timeout == 0) ? 1 : register_flush_timeout;
      if (register_payload_128 == effective)
        return;
      payload_pending = 1;
      payload_pending_value = register_payload_128;
      payload_change_time = now;
    endfunction

    // the copy loads between packets, which back-to-back traffic may not offer for a while, so packets
    // keep either value until STATUS shows that no update is in flight
    function bit [1:0] limits_at(realtime now);
      if (payload_pending)
        return 2'b11;
      return payload_128 ? 2'b10 : 2'b01;
    endfunction

    function void update_done(realtime now);
      if (!payload_pending)
        return;
      payload_128 = payload_pending_value;
      payload_pending = 0;
    endfunction

    // descriptor refill

    function void request(int queue_number, int count, realtime now);
      rbs_queue q = queues[queue_number];
      if (count < 1 || count > SLOTS)
        fail($sformatf("refill request for queue %0d asks for %0d descriptors", queue_number, count));
      // after a reset of clk_rx the queues ask in order, 0 to 127, before any asks again
      if (sweep_next < QUEUES) begin
        if (queue_number != sweep_next)
          fail($sformatf("refill request %0d after reset is for queue %0d, not queue %0d", sweep_next, queue_number, sweep_next));
        sweep_next++;
      end
      if (!q.requested) begin
        if (count != SLOTS)
          fail($sformatf("first refill request of queue %0d after reset asks for %0d, not 4", queue_number, count));
        q.requested = 1;
      end
      q.owed += count;
      if (q.owed + q.live() > SLOTS)
        fail($sformatf("queue %0d has %0d descriptors asked for and %0d held, more than 4", queue_number, q.owed, q.live()));
    endfunction

    function bit descriptor(int queue_number, logic [127:0] data, realtime now);
      rbs_queue q = queues[queue_number];
      rbs_descriptor d;
      if (q.owed == 0)
        return 0;
      q.owed--;
      d = new;
      d.decode(data, now);
      q.held.push_back(d);
      foreach (q.choices[i])
        if (q.choices[i].queue != null)
          q.choices[i].queue.held.push_back(d);
      return 1;
    endfunction

    function void check_refill_quiet();
      foreach (queues[i]) begin
        rbs_queue q = queues[i];
        int total = q.owed + q.live();
        if (!q.settled())
          continue;
        if (!(total == SLOTS || (total == SLOTS - 1 && q.current_full())))
          fail($sformatf("queue %0d at rest holds %0d and has %0d asked for; four slots expected", i, q.live(), q.owed));
      end
    endfunction

    // segments

    function void segment(int queue_number, logic [511:0] data, logic [63:0] keep, bit sop, bit eop, int length,
                          int expectation, realtime now);
      int count = 0;
      rbs_packet p;
      while (count < 64 && keep[count])
        count++;
      if (sop) begin
        if (open != null)
          if (!open.dropped)
            fail("bench: a packet starts inside another");
        p = new;
        p.id = packet_ids++;
        p.queue = queue_number;
        p.length = length;
        p.data = new[length];
        p.sop_time = now;
        p.limits = limits_at(now);
        p.expect_flush_error = expectation;
        p.phase = phase;
        packet_events.push_back(now);
        if (queues[queue_number].uncertain)
          fail($sformatf("bench: packet sent to queue %0d whose state a reset left unknown", queue_number));
        if (link_dropping)
          after_link_reset.push_back(p);
        if (queues[queue_number].choices.size() > 0)
          start_trial(p);
        open = p;
      end
      if (open == null) begin
        fail("bench: segment outside a packet");
        return;
      end
      p = open;
      if (queue_number != p.queue)
        fail("bench: queue changes inside a packet");
      if (p.accepted + count > p.length) begin
        fail("bench: packet longer than its rx_seg_tlen");
        count = p.length - p.accepted;
      end
      for (int k = 0; k < count; k++)
        p.data[p.accepted + k] = data[8 * k +: 8];
      queues[p.queue].last_segment_time = now;
      if (!p.dropped) begin
        segments_kept++;
        add_step(p, p.accepted);
        place(p, queues[p.queue], p.accepted, count, now);
        if (queues[p.queue].trial == p)
          foreach (queues[p.queue].choices[i])
            place(queues[p.queue].choices[i].packet, queues[p.queue].choices[i].queue, p.accepted, count, now, 1);
      end
      p.accepted += count;
      if (eop) begin
        if (p.accepted != p.length)
          fail("bench: packet shorter than its rx_seg_tlen");
        open = null;
        if (p.dropped)
          return;
        p.ended = 1;
        p.eop_time = now;
        p.sequence_number = sequence_next;
        sequence_next = (sequence_next + 1) % 1024;
        if (p.pieces.size() > 0)
          p.pieces[$].closed = 1;
        if (queues[p.queue].trial == p)
          foreach (queues[p.queue].choices[i]) begin
            rbs_packet shadow = queues[p.queue].choices[i].packet;
            shadow.ended = 1;
            if (shadow.pieces.size() > 0)
              shadow.pieces[$].closed = 1;
          end
        if (p.truncated)
          truncated_events.push_back(now);
        records.push_back(p);
      end
    endfunction

    function void place(rbs_packet p, rbs_queue q, int start, int count, realtime now, bit shadow = 0);
      rbs_piece piece;
      int take = 0;
      bit later = 0;
      while (count > 0) begin
        if (p.truncated)
          return;
        if (later && !shadow)
          add_step(p, start);
        later = 1;
        if (q.current_full() || q.current == null) begin
          if (q.held.size() == 0) begin
            p.truncated = 1;
            if (p.pieces.size() > 0)
              p.pieces[$].closed = 1;
            return;
          end
          q.current = q.held.pop_front();
          q.taken.push_back(q.current);
          q.offset = 0;
          if (p.has_buffer)
            p.next_buffer = 1;
        end
        if (p.pieces.size() == 0 || p.pieces[$].closed) begin
          piece = new;
          piece.packet = p;
          piece.gpu = q.current.gpu;
          piece.address = q.current.address + q.offset;
          piece.buffer_end = q.current.address + q.current.length;
          piece.first_byte = start;
          piece.first_byte_time = now;
          p.pieces.push_back(piece);
          if (!shadow)
            pending[piece.gpu].push_back(piece);
          if (!p.has_buffer) begin
            p.has_buffer = 1;
            p.offset = q.offset;
            p.buffer_id = q.current.buffer_id;
          end
        end
        piece = p.pieces[$];
        take = q.current.length - q.offset;
        if (count < take)
          take = count;
        piece.length += take;
        q.offset += take;
        p.written_length += take;
        start += take;
        count -= take;
        if (q.offset >= q.current.length)
          piece.closed = 1;
      end
    endfunction

    function void add_step(rbs_packet p, int first_byte);
      rbs_queue q = queues[p.queue];
      rbs_step step = new;
      step.segment = segments_kept;
      step.queue = p.queue;
      step.packet = p;
      step.first_byte = first_byte;
      step.current = q.current;
      step.offset = q.offset;
      step.taken = q.taken.size();
      steps.push_back(step);
      while (!link_dropping && steps.size() > 0 && steps[0].segment <= segments_kept - 4)
        void'(steps.pop_front());
    endfunction

    // the first packet of a queue with choices is placed once for each of them
    function void start_trial(rbs_packet p);
      rbs_queue q = queues[p.queue];
      foreach (q.choices[i]) begin
        rbs_choice c = q.choices[i];
        c.queue = q.rewound(c.current, c.offset, c.taken);
        c.packet = new;
        c.packet.id = p.id;
        c.packet.queue = p.queue;
        c.packet.length = p.length;
      end
      q.trial = p;
      trials.push_back(p);
    endfunction

    function void insert_event(ref realtime events[$], input realtime when);
      int i = events.size();
      while (i > 0 && events[i - 1] > when)
        i--;
      events.insert(i, when);
    endfunction

    function void remove_event(ref realtime events[$], input realtime when);
      for (int i = events.size() - 1; i >= 0; i--)
        if (events[i] == when) begin
          events.delete(i);
          return;
        end
    endfunction

    // the packet takes the placement of the chosen state, and later packets of its queue follow from it
    function void resolve(rbs_packet p, rbs_choice c, string evidence);
      rbs_queue q = queues[p.queue];
      rbs_packet shadow = c.packet;
      foreach (pending[g]) begin
        rbs_piece kept[$];
        for (int i = 0; i < pending[g].size(); i++)
          if (pending[g][i].packet != p)
            kept.push_back(pending[g][i]);
        pending[g] = kept;
      end
      p.pieces = shadow.pieces;
      foreach (p.pieces[k]) begin
        rbs_piece piece = p.pieces[k];
        int i = pending[piece.gpu].size();
        piece.packet = p;
        while (i > 0 && pending[piece.gpu][i - 1].packet.id > p.id)
          i--;
        pending[piece.gpu].insert(i, piece);
      end
      if (p.ended && shadow.truncated && !p.truncated)
        insert_event(truncated_events, p.eop_time);
      if (p.ended && !shadow.truncated && p.truncated)
        remove_event(truncated_events, p.eop_time);
      p.truncated = shadow.truncated;
      p.next_buffer = shadow.next_buffer;
      p.has_buffer = shadow.has_buffer;
      p.offset = shadow.offset;
      p.buffer_id = shadow.buffer_id;
      p.written_length = shadow.written_length;
      if (c.cut_low > cut_low)
        cut_low = c.cut_low;
      if (c.cut_high < cut_high)
        cut_high = c.cut_high;
      note($sformatf("queue %0d resumes at offset %0d after the link drop (%s), as if %0d to %0d of its last steps were placed",
                     p.queue, shadow.has_buffer ? shadow.offset : c.offset, evidence, c.cut_low, c.cut_high));
      q.adopt(c.queue);
      foreach (trials[i])
        if (trials[i] == p) begin
          trials.delete(i);
          break;
        end
      foreach (steps[i])
        if (steps[i].queue == p.queue)
          steps[i].stale = 1;
    endfunction

    function bit open_choice(rbs_choice c);
      return c.cut_high >= cut_low && c.cut_low <= cut_high;
    endfunction

    function void resolve_by_write(rbs_write w);
      foreach (trials[i]) begin
        rbs_queue q = queues[trials[i].queue];
        foreach (q.choices[k]) begin
          rbs_choice c = q.choices[k];
          if (!open_choice(c) || c.packet.pieces.size() == 0)
            continue;
          if (c.packet.pieces[0].gpu == w.gpu && c.packet.pieces[0].address == w.address) begin
            resolve(trials[i], c, $sformatf("first write at 0x%0h on GPU %0d", w.address, w.gpu));
            return;
          end
        end
      end
    endfunction

    function void resolve_by_record(rbs_packet p, int length, int offset, int buffer_id, bit truncated, bit next_buffer);
      rbs_queue q = queues[p.queue];
      foreach (q.choices[k]) begin
        rbs_packet shadow = q.choices[k].packet;
        if (!open_choice(q.choices[k]))
          continue;
        if (shadow.written_length == length && shadow.truncated == truncated && shadow.next_buffer == next_buffer
            && (!shadow.has_buffer || (shadow.offset == offset && shadow.buffer_id == buffer_id))) begin
          resolve(p, q.choices[k], "record");
          return;
        end
      end
    endfunction

    // posted writes

    function int cut_length(rbs_piece piece, longint position, longint limit);
      longint stop = (position / limit + 1) * limit;
      longint page = (position / PAGE_BYTES + 1) * PAGE_BYTES;
      longint piece_end = piece.address + piece.length;
      if (page < stop)
        stop = page;
      if (piece.buffer_end < stop)
        stop = piece.buffer_end;
      if (piece_end < stop)
        stop = piece_end;
      return int'(stop - position);
    endfunction

    function void write_seen(rbs_write w);
      rbs_piece piece;
      rbs_packet p;
      longint position = 0;
      int length_256 = 0;
      int length_128 = 0;
      bit fits_256 = 0;
      bit fits_128 = 0;
      bit last_expected = 0;
      if (trials.size() > 0)
        resolve_by_write(w);
      forever begin
        if (pending[w.gpu].size() == 0) begin
          fail($sformatf("write to GPU %0d at 0x%0h, %0d bytes, that no packet needs", w.gpu, w.address, w.length));
          return;
        end
        piece = pending[w.gpu][0];
        position = piece.address + piece.written;
        if (piece.old && (w.address != position || w.present_time > piece.old_deadline)) begin
          void'(pending[w.gpu].pop_front());
          continue;
        end
        break;
      end
      p = piece.packet;
      if (w.address != position) begin
        fail($sformatf("write to GPU %0d at 0x%0h, %0d bytes; the next bytes for this GPU are at 0x%0h (queue %0d, packet byte %0d)",
                       w.gpu, w.address, w.length, position, p.queue, piece.first_byte + piece.written));
        return;
      end
      if (w.address + w.length > piece.address + piece.length) begin
        fail($sformatf("write to GPU %0d at 0x%0h, %0d bytes, goes past the %0d bytes received for it",
                       w.gpu, w.address, w.length, piece.address + piece.length - position));
        return;
      end
      length_256 = cut_length(piece, position, 256);
      length_128 = cut_length(piece, position, 128);
      if (!piece.closed && length_256 > int'(piece.address + piece.length - position))
        length_256 = -1;
      if (!piece.closed && length_128 > int'(piece.address + piece.length - position))
        length_128 = -1;
      fits_256 = p.limits[0] && w.length == length_256;
      fits_128 = p.limits[1] && w.length == length_128;
      if (!fits_256 && !fits_128) begin
        string limit_text = "256";
        if (p.limits == 2'b11)
          limit_text = "128 or 256";
        else if (p.limits[1])
          limit_text = "128";
        fail($sformatf("write to GPU %0d at 0x%0h has %0d bytes; the cut rules give %0d (limit %s, packet of queue %0d started at %0.3f ns, payload_128 last written at %0.3f ns)",
                       w.gpu, w.address, w.length, p.limits[1] ? length_128 : length_256, limit_text, p.queue, p.sop_time,
                       payload_change_time));
      end
      else if (p.limits == 2'b11 && fits_256 != fits_128)
        p.limits = fits_256 ? 2'b01 : 2'b10;
      if (w.queue != p.queue)
        fail($sformatf("write at 0x%0h carries queue %0d, its packet is on queue %0d", w.address, w.queue, p.queue));
      last_expected = p.ended && piece == p.pieces[$] && piece.closed
                      && w.address + w.length == piece.address + piece.length;
      if (!p.truncated && !p.dropped && !piece.old && w.last != last_expected)
        fail($sformatf("write at 0x%0h on GPU %0d has last = %0d, expected %0d", w.address, w.gpu, w.last, last_expected));
      for (int k = 0; k < w.length; k++) begin
        longint address = w.address + k;
        byte unsigned expected = p.data[piece.first_byte + piece.written + k];
        if (w.data[k] !== expected) begin
          fail($sformatf("byte at 0x%0h on GPU %0d is 0x%02h, packet byte %0d of queue %0d is 0x%02h",
                         address, w.gpu, w.data[k], piece.first_byte + piece.written + k, p.queue, expected));
          break;
        end
      end
      for (int k = 0; k < w.length; k++) begin
        longint address = w.address + k;
        if (memory[w.gpu].bytes.exists(address))
          fail($sformatf("byte at 0x%0h on GPU %0d written twice", address, w.gpu));
        memory[w.gpu].bytes[address] = w.data[k];
      end
      if (!piece.first_write_seen) begin
        piece.first_write_seen = 1;
        piece.first_write_sop = w.sop_time;
        if (latency_enable) begin
          latency_samples++;
          if (w.sop_time - piece.first_byte_time > latency_worst)
            latency_worst = w.sop_time - piece.first_byte_time;
        end
      end
      piece.written += w.length;
      p.beats += w.beats;
      p.gpus[w.gpu] = 1;
      if (w.eop_time > p.last_eop[w.gpu])
        p.last_eop[w.gpu] = w.eop_time;
      writes_checked++;
      if (piece.written == piece.length && piece.closed)
        void'(pending[w.gpu].pop_front());
    endfunction

    function bit write_due(int gpu);
      for (int i = 0; i < pending[gpu].size(); i++)
        if (!pending[gpu][i].old && pending[gpu][i].written < pending[gpu][i].length)
          return 1;
      return 0;
    endfunction

    function int pending_writes();
      int total = 0;
      foreach (pending[g])
        for (int i = 0; i < pending[g].size(); i++)
          if (!pending[g][i].old)
            total++;
      return total;
    endfunction

    // writes that the clk_pcie side started before it saw a reset of clk_rx wait for pw_ready like any other
    function void extend_old(realtime deadline);
      foreach (pending[g])
        for (int i = 0; i < pending[g].size(); i++)
          if (pending[g][i].old)
            pending[g][i].old_deadline = deadline;
    endfunction

    function void purge_old();
      foreach (pending[g]) begin
        rbs_piece kept[$];
        for (int i = 0; i < pending[g].size(); i++)
          if (!pending[g][i].old)
            kept.push_back(pending[g][i]);
        pending[g] = kept;
      end
      old_records.delete();
    endfunction

    // flush reads

    function void flush_requested(int gpu, int tag, realtime raised, realtime now);
      rbs_flush f;
      if (tag[2:0] != gpu[2:0])
        fail($sformatf("flush tag 0x%0h for GPU %0d does not carry the GPU in bits 2:0", tag, gpu));
      if (tag[8:3] >= MAX_ENTRIES)
        fail($sformatf("flush tag 0x%0h names epoch entry %0d", tag, tag[8:3]));
      if (outstanding.exists(tag))
        fail($sformatf("flush tag 0x%0h sent again while its read of %0.3f ns is outstanding",
                       tag, outstanding[tag].request_time));
      f = new;
      f.tag = tag;
      f.gpu = gpu;
      f.raise_time = raised;
      f.request_time = now;
      // reads time out in the order they were sent, so a lowered FLUSH_TIMEOUT waits for the older deadlines
      f.timeout_ns = flush_timeout_cycles * pcie_period_ns;
      if (now + f.timeout_ns < last_deadline + pcie_period_ns)
        f.timeout_ns = last_deadline + pcie_period_ns - now;
      last_deadline = now + f.timeout_ns;
      flushes[gpu].push_back(f);
      outstanding[tag] = f;
      if (flushes[gpu].size() > 4000)
        void'(flushes[gpu].pop_front());
    endfunction

    // returns 1 when the completion was awaited
    function bit flush_completed(int tag, bit error, realtime now);
      rbs_flush f;
      if (!outstanding.exists(tag)) begin
        unexpected_events.push_back(now);
        return 0;
      end
      f = outstanding[tag];
      outstanding.delete(tag);
      f.done = 1;
      f.error = error;
      f.done_time = now;
      if (error)
        flush_error_events.push_back(now);
      return 1;
    endfunction

    function bit flushed_after(int gpu, realtime written, realtime now);
      for (int i = flushes[gpu].size() - 1; i >= 0; i--) begin
        rbs_flush f = flushes[gpu][i];
        if (f.raise_time < written)
          break;
        if (f.done && !f.error && f.done_time < now)
          return 1;
      end
      return 0;
    endfunction

    function bit failed_between(realtime after, realtime now);
      realtime when = 0.0;
      foreach (flushes[g])
        for (int i = flushes[g].size() - 1; i >= 0; i--) begin
          rbs_flush f = flushes[g][i];
          if (f.raise_time <= after)
            break;
          if (f.failed_by(now, when))
            return 1;
        end
      return 0;
    endfunction

    // a read that timed out keeps its tag out of use, and a later read that needs the tag may fail at once
    function bit quarantined_between(realtime after, realtime now);
      foreach (flushes[g])
        for (int i = flushes[g].size() - 1; i >= 0; i--) begin
          rbs_flush f = flushes[g][i];
          if (f.timed_out_by(now + 4.0) && (!f.done || f.done_time > after))
            return 1;
        end
      return 0;
    endfunction

    function int timeouts_by(realtime now);
      int total = 0;
      foreach (flushes[g])
        for (int i = 0; i < flushes[g].size(); i++)
          if (flushes[g][i].timed_out_by(now) && flushes[g][i].request_time + flushes[g][i].timeout_ns > counter_base_high)
            total++;
      return total;
    endfunction

    // completion records

    function void record_seen(logic [63:0] data, realtime presented, realtime now);
      rbs_packet p;
      int queue_number = int'(data[6:0]);
      int length = int'(data[20:7]);
      int offset = int'(data[34:21]);
      int buffer_id = int'(data[50:35]);
      bit truncated = data[51];
      bit flush_error = data[52];
      bit next_buffer = data[53];
      int sequence_number = int'(data[63:54]);
      record_events.push_back(now);
      if (old_records.size() > 0) begin
        if (presented <= old_records_deadline && old_records[0].queue == queue_number && old_records[0].sequence_number == sequence_number) begin
          p = old_records.pop_front();
          check_record(p, data, now);
          return;
        end
        old_records.delete();
      end
      if (records.size() == 0) begin
        fail($sformatf("record released for queue %0d, sequence %0d, with no packet waiting for one", queue_number, sequence_number));
        return;
      end
      p = records.pop_front();
      check_record(p, data, now);
    endfunction

    function void check_record(rbs_packet p, logic [63:0] data, realtime now);
      int queue_number = int'(data[6:0]);
      int length = int'(data[20:7]);
      int offset = int'(data[34:21]);
      int buffer_id = int'(data[50:35]);
      bit truncated = data[51];
      bit flush_error = data[52];
      bit next_buffer = data[53];
      int sequence_number = int'(data[63:54]);
      bit unflushed = 0;
      string expected = $sformatf("queue %0d, sequence %0d, length %0d, offset %0d, buffer %0d, truncated %0d, next_buffer %0d",
                                  p.queue, p.sequence_number, p.written_length, p.offset, p.buffer_id, p.truncated, p.next_buffer);
      string seen = $sformatf("queue %0d, sequence %0d, length %0d, offset %0d, buffer %0d, truncated %0d, next_buffer %0d",
                              queue_number, sequence_number, length, offset, buffer_id, truncated, next_buffer);
      if (queues[p.queue].trial == p) begin
        resolve_by_record(p, length, offset, buffer_id, truncated, next_buffer);
        expected = $sformatf("queue %0d, sequence %0d, length %0d, offset %0d, buffer %0d, truncated %0d, next_buffer %0d",
                             p.queue, p.sequence_number, p.written_length, p.offset, p.buffer_id, p.truncated, p.next_buffer);
      end
      records_checked++;
      p.released = 1;
      if (queue_number != p.queue || sequence_number != p.sequence_number || length != p.written_length || truncated != p.truncated
          || next_buffer != p.next_buffer || (p.has_buffer && (offset != p.offset || buffer_id != p.buffer_id))) begin
        fail($sformatf("record %s; expected %s", seen, expected));
        return;
      end
      if (p.truncated)
        truncated_records++;
      if (p.phase > 0) begin
        released_beats.push_back(p.beats);
        released_phase.push_back(p.phase);
      end
      if (flush_error)
        flush_error_records++;
      foreach (p.pieces[i]) begin
        rbs_piece piece = p.pieces[i];
        if (piece.written != piece.length) begin
          fail($sformatf("record of queue %0d, sequence %0d, released with %0d of its %0d bytes for GPU %0d at 0x%0h written",
                         p.queue, p.sequence_number, piece.written, piece.length, piece.gpu, piece.address));
          continue;
        end
        for (int k = 0; k < piece.length; k++) begin
          longint address = piece.address + k;
          if (!memory[piece.gpu].bytes.exists(address) || memory[piece.gpu].bytes[address] !== p.data[piece.first_byte + k]) begin
            fail($sformatf("at release of queue %0d, sequence %0d: byte %0d is not at 0x%0h on GPU %0d",
                           p.queue, p.sequence_number, piece.first_byte + k, address, piece.gpu));
            break;
          end
        end
        for (int k = 0; k < piece.length; k++)
          memory[piece.gpu].bytes.delete(piece.address + k);
        bytes_checked += piece.length;
      end
      for (int g = 0; g < GPUS; g++)
        if (p.gpus[g] && !flushed_after(g, p.last_eop[g], now))
          unflushed = 1;
      if (unflushed && !flush_error)
        fail($sformatf("record of queue %0d, sequence %0d, released before a flush read of every GPU it wrote returned after the writes",
                       p.queue, p.sequence_number));
      if (flush_error && !failed_between(p.sop_time, now) && quarantined_between(p.sop_time, now))
        quarantine_failures.push_back(now);
      if (flush_error && !failed_between(p.sop_time, now) && !quarantined_between(p.sop_time, now))
        fail($sformatf("record of queue %0d, sequence %0d, has flush_error, but no flush read since its packet started failed",
                       p.queue, p.sequence_number));
      if (p.expect_flush_error >= 0 && flush_error != p.expect_flush_error[0])
        fail($sformatf("record of queue %0d, sequence %0d, has flush_error = %0d, expected %0d",
                       p.queue, p.sequence_number, flush_error, p.expect_flush_error));
    endfunction

    // resets of one domain

    function void forget(rbs_packet p);
      foreach (records[i])
        if (records[i] == p) begin
          records.delete(i);
          break;
        end
      foreach (pending[g]) begin
        rbs_piece kept[$];
        for (int i = 0; i < pending[g].size(); i++)
          if (pending[g][i].packet != p)
            kept.push_back(pending[g][i]);
        pending[g] = kept;
      end
    endfunction

    // now is the clk_rx edge just before rst_rx_n falls. A segment taken at that edge is still in
    // the ingress when the reset acts, so a packet that ended there is cut as well.
    function void rx_reset(realtime now, realtime deadline);
      if (open != null)
        if (!open.dropped) begin
          dropped_events.push_back(now);
          if (open.sop_time == now)
            forget(open);
        end
      open = null;
      if (records.size() > 0 && records[$].eop_time == now) begin
        rbs_packet p = records[$];
        p.dropped = 1;
        dropped_events.push_back(now);
        if (p.sop_time == now)
          forget(p);
        else
          void'(records.pop_back());
      end
      foreach (pending[g])
        for (int i = 0; i < pending[g].size(); i++) begin
          pending[g][i].old = 1;
          pending[g][i].old_deadline = deadline;
        end
      old_records = records;
      records.delete();
      old_records_deadline = deadline;
      foreach (queues[i])
        queues[i].clear();
      trials.delete();
      steps.delete();
      sequence_next = 0;
      sweep_next = 0;
      last_deadline = -1.0e9;
      payload_128 = register_payload_128;
      payload_pending = 0;
    endfunction

    function void pcie_reset(realtime now, realtime window);
      after_link_reset.delete();
      window_start = segments_kept - 4;
      foreach (queues[i])
        if (queues[i].choices.size() > 0 || queues[i].trial != null) begin
          queues[i].choices.delete();
          queues[i].trial = null;
          queues[i].uncertain = 1;
        end
      trials.delete();
      if (open != null)
        if (!open.dropped) begin
          after_link_reset.push_back(open);
          queues[open.queue].uncertain = 1;
        end
      link_dropping = 1;
      foreach (queues[i])
        if (queues[i].last_segment_time > now - window)
          queues[i].uncertain = 1;
      foreach (pending[g])
        pending[g].delete();
      records.delete();
      old_records.delete();
      foreach (outstanding[tag]) begin
        outstanding[tag].cancelled = 1;
        outstanding[tag].cancel_time = now;
      end
      outstanding.delete();
      last_deadline = -1.0e9;
      flush_timeout_cycles = (register_flush_timeout == 0) ? 1 : register_flush_timeout;
    endfunction

    // last_edge is the last clk_rx edge with rx_seg_tready high after rst_pcie_n fell. Segments of
    // that edge and the one before reach the ingress with the link already down, so a packet still
    // open or ending there is cut and counted. One that ended earlier, even if it was open at the
    // fall of rst_pcie_n, only loses its record, and its sequence number stays used.
    function void link_dropped(realtime last_edge, real period);
      foreach (after_link_reset[i]) begin
        rbs_packet p = after_link_reset[i];
        if (!p.ended || p.eop_time > last_edge - 1.5 * period) begin
          dropped_events.push_back(last_edge);
          if (p.ended)
            sequence_next = (sequence_next + 1023) % 1024;
        end
        p.dropped = 1;
        queues[p.queue].uncertain = 1;
        forget(p);
      end
      after_link_reset.delete();
      link_dropping = 0;
      offer_choices();
    endfunction

    // Up to four segments taken in before the link drop may be lost before they are placed. They are
    // placed in order, so the lost ones follow a cut point in the steps of the last four segments taken
    // before rst_pcie_n fell and those taken after. Each queue with steps there may resume from the
    // state before any of its steps, and all queues must agree on one cut point.
    function void offer_choices();
      rbs_step window[$];
      foreach (steps[i])
        if (steps[i].segment > window_start)
          window.push_back(steps[i]);
      cut_low = 0;
      cut_high = window.size();

      // a step whose packet has a released record or a byte written from that step on was placed
      foreach (window[i]) begin
        bit placed = window[i].packet.released;
        foreach (window[i].packet.pieces[k]) begin
          rbs_piece piece = window[i].packet.pieces[k];
          if (piece.written > 0 && piece.first_byte + piece.written > window[i].first_byte)
            placed = 1;
        end
        if (placed)
          cut_low = i + 1;
      end

      foreach (window[i]) begin
        rbs_queue q = queues[window[i].queue];
        string text = "";
        if (!q.settled())
          continue;
        foreach (window[j])
          if (window[j].queue == window[i].queue && window[j].stale)
            q.uncertain = 1;
        if (q.uncertain)
          continue;
        for (int cut = cut_low; cut <= window.size(); cut++) begin
          rbs_choice c = new;
          int j = cut;
          while (j < window.size() && window[j].queue != window[i].queue)
            j++;
          if (j < window.size()) begin
            c.current = window[j].current;
            c.offset = window[j].offset;
            c.taken = window[j].taken;
          end else begin
            c.current = q.current;
            c.offset = q.offset;
            c.taken = q.taken.size();
          end
          c.cut_low = cut;
          c.cut_high = cut;
          if (q.choices.size() > 0 && q.choices[$].current == c.current && q.choices[$].offset == c.offset
              && q.choices[$].taken == c.taken)
            q.choices[$].cut_high = cut;
          else
            q.choices.push_back(c);
        end
        if (q.choices.size() < 2) begin
          q.choices.delete();
          continue;
        end
        foreach (q.choices[k])
          text = {text, $sformatf(" %0d", q.choices[k].offset)};
        note($sformatf("queue %0d may resume from offsets%s after the link drop", window[i].queue, text));
      end
    endfunction

    function void cfg_reset(realtime asserted, realtime released, realtime margin);
      counter_base_high = asserted - margin;
      counter_base_low = released + margin;
      register_payload_128 = 0;
      register_flush_timeout = 'h1000;
    endfunction

    function void expected_count(string name, realtime read_start, realtime read_end, realtime window,
                                 output longint low, output longint high);
      realtime events[$];
      case (name)
        "PACKETS": events = packet_events;
        "TRUNCATED": events = truncated_events;
        "DROPPED": events = dropped_events;
        "FLUSH_ERRORS": events = flush_error_events;
        "UNEXPECTED": events = unexpected_events;
        "RECORDS": events = record_events;
        default: ;
      endcase
      // a read that fails at once on a tag out of use may count as a time-out
      if (name == "FLUSH_TIMEOUTS") begin
        low = timeouts_by(read_start - window);
        high = timeouts_by(read_end) + count_in(quarantine_failures, counter_base_high, read_end);
        return;
      end
      low = count_in(events, counter_base_low, read_start - window);
      high = count_in(events, counter_base_high, read_end);
    endfunction
  endclass

endpackage
