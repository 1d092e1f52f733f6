-- planted faults for make model-faults, 0 in the real model:
-- 1 no tag generation and no busy hold, late completions dropped and counted
-- 2 no carry of a failed epoch into the record of a packet open at its close
-- 3 epoch marker taken before the last beat of the write ahead of it
-- 4 a read waits for its busy tag instead of failing at once
-- 5 an idle entry and GPU flip the generation even while the other one's tag is busy
-- 6 a link clear leaves the generation of every entry and GPU as it is
-- checks of the generation rule, 1 in the real model:
-- BOTH_GENERATIONS asserts that a marker fails at once only while a tag of the
-- other generation of its entry is busy, on any GPU
-- PAIR_GENERATIONS asserts the same for the other generation of its own GPU
-- check of a listed miss for make model-known-misses, 0 in the real model:
-- CUT_TAGS 1 asserts that no marker fails at once on the tag of a read that a
-- reset of clk_rx cut off
const
  FAULT: 0;
  BOTH_GENERATIONS: 1;
  PAIR_GENERATIONS: 1;
  CUT_TAGS: 0;
  ENTRIES: 2;
  SLOTS: 2;
  EPOCH_RECORDS: 1;
  CQ_DEPTH: 2;
  LINK_DEPTH: 2;
  LOSSES: 1;
  RESETS: 1;
  RELEASED: SLOTS;

type
  Gpu: scalarset(2);
  Entry: 0..ENTRIES-1;
  Gen: 0..1;
  -- packets by age, 0 is the oldest unreleased one
  Packet: 0..RELEASED;

  CmdKind: enum { WRITE, MARKER };
  Cmd: record
    kind: CmdKind;
    packet: Packet;
    entry: Entry;
  end;

  CmdFifo: record
    count: 0..CQ_DEPTH;
    item: array[0..CQ_DEPTH-1] of Cmd;
  end;

  LinkKind: enum { POSTED, READ };
  LinkMessage: record
    kind: LinkKind;
    packet: Packet;
    gen: Gen;
    entry: Entry;
  end;

  LinkFifo: record
    count: 0..LINK_DEPTH;
    item: array[0..LINK_DEPTH-1] of LinkMessage;
  end;

  Flush: enum { IDLE, AWAITED, ANSWERED };

  EntryState: record
    open: boolean;
    gen: array[Gpu] of Gen;
    mask: array[Gpu] of boolean;
    flush: array[Gpu] of Flush;
    failed: boolean;
    records: 0..EPOCH_RECORDS;
    packet_open: boolean;
  end;

var
  -- clk_rx side
  rx_packet_open: boolean;
  rx_epoch_open: boolean;
  rx_epoch_entry: Entry;
  rx_epoch_mask: array[Gpu] of boolean;
  rx_epoch_records: 0..EPOCH_RECORDS;
  rx_epochs_busy: 0..ENTRIES;

  -- crossings
  command_queue: array[Gpu] of CmdFifo;
  record_count: 0..SLOTS;
  record_entry: array[0..SLOTS-1] of Entry;

  -- clk_pcie side
  entry: array[Entry] of EntryState;
  release_entry: Entry;
  busy: array[Gen] of array[Entry] of array[Gpu] of boolean;
  cut: array[Gen] of array[Entry] of array[Gpu] of boolean;
  carry_error: boolean;
  resets: 0..RESETS;

  -- PCIe controller and GPUs
  link: array[Gpu] of LinkFifo;
  completion: array[Gen] of array[Entry] of array[Gpu] of boolean;
  losses: 0..LOSSES;

procedure push_command(g: Gpu; c: Cmd);
begin
  assert command_queue[g].count < CQ_DEPTH "command queue overflow";
  command_queue[g].item[command_queue[g].count] := c;
  command_queue[g].count := command_queue[g].count + 1;
end;

procedure pop_command(g: Gpu);
begin
  for i: 0..CQ_DEPTH-2 do
    if i + 1 < command_queue[g].count then
      command_queue[g].item[i] := command_queue[g].item[i + 1];
    end;
  end;
  command_queue[g].count := command_queue[g].count - 1;
  undefine command_queue[g].item[command_queue[g].count];
end;

procedure push_link(g: Gpu; m: LinkMessage);
begin
  assert link[g].count < LINK_DEPTH "link overflow";
  link[g].item[link[g].count] := m;
  link[g].count := link[g].count + 1;
end;

procedure pop_link(g: Gpu);
begin
  for i: 0..LINK_DEPTH-2 do
    if i + 1 < link[g].count then
      link[g].item[i] := link[g].item[i + 1];
    end;
  end;
  link[g].count := link[g].count - 1;
  undefine link[g].item[link[g].count];
end;

-- a write of packet p that has not reached its GPU
function write_in_flight(p: Packet): boolean;
begin
  for g: Gpu do
    for i: 0..CQ_DEPTH-1 do
      if i < command_queue[g].count then
        if command_queue[g].item[i].kind = WRITE & command_queue[g].item[i].packet = p then
          return true;
        end;
      end;
    end;
    for i: 0..LINK_DEPTH-1 do
      if i < link[g].count then
        if link[g].item[i].kind = POSTED & link[g].item[i].packet = p then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function older(p: Packet): Packet;
begin
  if p = 0 | p = RELEASED then
    return RELEASED;
  end;
  return p - 1;
end;

-- ages move down by one when the oldest record leaves
procedure age_packets();
begin
  for g: Gpu do
    for i: 0..CQ_DEPTH-1 do
      if i < command_queue[g].count then
        if command_queue[g].item[i].kind = WRITE then
          command_queue[g].item[i].packet := older(command_queue[g].item[i].packet);
        end;
      end;
    end;
    for i: 0..LINK_DEPTH-1 do
      if i < link[g].count then
        if link[g].item[i].kind = POSTED then
          link[g].item[i].packet := older(link[g].item[i].packet);
        end;
      end;
    end;
  end;
end;

-- a read with this tag can still complete
function tag_outstanding(n: Gen; e: Entry; g: Gpu): boolean;
begin
  if completion[n][e][g] then
    return true;
  end;
  for i: 0..LINK_DEPTH-1 do
    if i < link[g].count then
      if link[g].item[i].kind = READ & link[g].item[i].gen = n & link[g].item[i].entry = e then
        return true;
      end;
    end;
  end;
  return false;
end;

-- busy, and no read of its entry awaits it
function out_of_use(n: Gen; e: Entry; g: Gpu): boolean;
begin
  return busy[n][e][g] & !(entry[e].gen[g] = n & entry[e].flush[g] = AWAITED);
end;

function any_out_of_use(): boolean;
begin
  return exists n: Gen do exists e: Entry do exists g: Gpu do out_of_use(n, e, g) end end end;
end;

-- An entry keeps one generation per GPU. While no marker of the entry's
-- present use has been taken for that GPU, it takes the other generation as
-- soon as its own tag is busy and the other one is free. Every step that
-- frees a tag or leaves the GPU idle calls this, since the design changes the
-- generation in the edge that does so.
procedure settle_generation(e: Entry; g: Gpu);
var
  n: Gen;
begin
  n := entry[e].gen[g];
  if FAULT = 1 | entry[e].flush[g] != IDLE | !busy[n][e][g] then
    return;
  end;
  if FAULT = 5 | !busy[1 - n][e][g] then
    assert !tag_outstanding(1 - n, e, g) "epoch entry took the generation of a read still out";
    entry[e].gen[g] := 1 - n;
  end;
end;

-- The epoch crosses to clk_pcie at once. A later arrival only delays the
-- release, which waits for it.
procedure close_epoch();
var
  marker: Cmd;
  e: Entry;
begin
  e := rx_epoch_entry;
  marker.kind := MARKER;
  undefine marker.packet;
  marker.entry := e;
  for g: Gpu do
    if rx_epoch_mask[g] then
      assert command_queue[g].count < CQ_DEPTH "no room for an epoch marker";
      push_command(g, marker);
    end;
  end;

  assert !entry[e].open "epoch closed into a busy entry";
  entry[e].open := true;
  entry[e].mask := rx_epoch_mask;
  entry[e].records := rx_epoch_records;
  entry[e].packet_open := rx_packet_open;

  rx_epoch_open := false;
  rx_epoch_entry := (e + 1) % ENTRIES;
  for g: Gpu do
    rx_epoch_mask[g] := false;
  end;
  undefine rx_epoch_records;
end;

startstate
begin
  rx_packet_open := false;
  rx_epoch_open := false;
  rx_epoch_entry := 0;
  for g: Gpu do
    rx_epoch_mask[g] := false;
  end;
  undefine rx_epoch_records;
  rx_epochs_busy := 0;

  for g: Gpu do
    command_queue[g].count := 0;
    undefine command_queue[g].item;
    link[g].count := 0;
    undefine link[g].item;
  end;
  record_count := 0;
  undefine record_entry;

  for e: Entry do
    entry[e].open := false;
    for g: Gpu do
      entry[e].gen[g] := 0;
      entry[e].mask[g] := false;
      entry[e].flush[g] := IDLE;
    end;
    entry[e].failed := false;
    undefine entry[e].records;
    undefine entry[e].packet_open;
  end;
  release_entry := 0;
  for n: Gen do
    for e: Entry do
      for g: Gpu do
        busy[n][e][g] := false;
        cut[n][e][g] := false;
        completion[n][e][g] := false;
      end;
    end;
  end;
  carry_error := false;
  resets := 0;
  losses := 0;
end;

-- packets, one at a time, each started only with a free record slot
rule "packet starts"
  !rx_packet_open & record_count < SLOTS
==>
begin
  rx_packet_open := true;
end;

-- A segment stalls unless its GPU's queue has room for the write and a
-- marker. The last write of a packet also pushes the record. A write that
-- opens an epoch waits for a free entry even in mid-packet, where the design
-- holds back the close instead, so the model allows more orders than the
-- design does.
ruleset g: Gpu; last: boolean do
  rule "write pushed"
    rx_packet_open
    & command_queue[g].count + 2 <= CQ_DEPTH
    & (rx_epoch_open | rx_epochs_busy < ENTRIES)
  ==>
  var
    write: Cmd;
  begin
    if !rx_epoch_open then
      rx_epoch_open := true;
      rx_epochs_busy := rx_epochs_busy + 1;
      rx_epoch_records := 0;
    end;

    write.kind := WRITE;
    write.packet := record_count;
    undefine write.entry;
    push_command(g, write);
    rx_epoch_mask[g] := true;

    if last then
      record_entry[record_count] := rx_epoch_entry;
      record_count := record_count + 1;
      rx_epoch_records := rx_epoch_records + 1;
      rx_packet_open := false;
      if rx_epoch_records = EPOCH_RECORDS then
        close_epoch();
      end;
    end;
  end;
end;

rule "epoch timer expires"
  rx_epoch_open
==>
begin
  close_epoch();
end;

-- The issuer serves GPUs in any order, since any of them may be paused. A
-- write enters the link with its last beat. A marker is taken only from the
-- head of its queue, so after the last beat of every earlier write to its
-- GPU, and its flush read, tag {generation, entry, gpu}, goes out at once.
-- A read whose tag is still busy is not sent and counts as timed out.
-- The two-entry flush request buffer is folded into the link, so a tag is
-- busy from the marker on. The design keeps the generation while a marker
-- waits there, since its own tag is free.
function marker_can_go(g: Gpu; e: Entry): boolean;
begin
  return link[g].count < LINK_DEPTH & !(FAULT = 4 & busy[entry[e].gen[g]][e][g]);
end;

procedure take_marker(g: Gpu; position: 0..CQ_DEPTH-1);
var
  e: Entry;
  n: Gen;
  m: LinkMessage;
begin
  for i: 0..CQ_DEPTH-1 do
    if i < position then
      assert command_queue[g].item[i].kind != WRITE "flush read sent before the last beat of an earlier write to its GPU";
    end;
  end;
  e := command_queue[g].item[position].entry;
  assert entry[e].open & entry[e].mask[g] "marker for a GPU that its epoch did not write";
  assert entry[e].flush[g] = IDLE "second marker for one GPU";
  n := entry[e].gen[g];
  if busy[n][e][g] then
    assert BOTH_GENERATIONS = 0 | exists other: Gpu do busy[1 - n][e][other] end
      "flush marker failed with no read of the other generation of its entry out";
    assert PAIR_GENERATIONS = 0 | busy[1 - n][e][g]
      "flush marker failed with no read of the other generation to its GPU out";
    assert !cut[n][e][g] "flush marker failed on the tag of a read cut off by a reset";
    entry[e].flush[g] := ANSWERED;
    entry[e].failed := true;
  else
    assert !tag_outstanding(n, e, g) "flush tag reused while its earlier read can still complete";
    m.kind := READ;
    undefine m.packet;
    m.gen := n;
    m.entry := e;
    push_link(g, m);
    busy[n][e][g] := true;
    entry[e].flush[g] := AWAITED;
  end;
end;

ruleset g: Gpu do
  rule "issuer takes a command"
    command_queue[g].count > 0
    & (command_queue[g].item[0].kind = WRITE -> link[g].count < LINK_DEPTH)
    & (command_queue[g].item[0].kind = MARKER -> marker_can_go(g, command_queue[g].item[0].entry))
  ==>
  var
    m: LinkMessage;
  begin
    if command_queue[g].item[0].kind = WRITE then
      m.kind := POSTED;
      m.packet := command_queue[g].item[0].packet;
      undefine m.gen;
      undefine m.entry;
      push_link(g, m);
    else
      take_marker(g, 0);
    end;
    pop_command(g);
  end;

  rule "marker taken ahead of the write before it"
    FAULT = 3
    & command_queue[g].count = 2
    & command_queue[g].item[0].kind = WRITE
    & command_queue[g].item[1].kind = MARKER
    & marker_can_go(g, command_queue[g].item[1].entry)
  ==>
  begin
    take_marker(g, 1);
    command_queue[g].count := 1;
    undefine command_queue[g].item[1];
  end;
end;

ruleset e: Entry; g: Gpu do
  -- To keep the state space small, a read times out only while no other
  -- tag is out of use.
  rule "flush read times out"
    entry[e].flush[g] = AWAITED
    & !any_out_of_use()
  ==>
  begin
    entry[e].flush[g] := ANSWERED;
    entry[e].failed := true;
    if FAULT = 1 then
      busy[entry[e].gen[g]][e][g] := false;
    end;
  end;
end;

-- The controller keeps each GPU's writes and reads in order, so every write
-- ahead of a read is visible when the read completes. A completion for an
-- awaited read is taken at once. One for a read that timed out can come
-- back much later, or never.
ruleset g: Gpu do
  rule "GPU takes a message"
    link[g].count > 0
  ==>
  var
    m: LinkMessage;
  begin
    m := link[g].item[0];
    pop_link(g);
    if m.kind = READ then
      if entry[m.entry].flush[g] = AWAITED & entry[m.entry].gen[g] = m.gen then
        entry[m.entry].flush[g] := ANSWERED;
        busy[m.gen][m.entry][g] := false;
        settle_generation(m.entry, g);
      else
        assert !completion[m.gen][m.entry][g] "two completions with one tag";
        completion[m.gen][m.entry][g] := true;
      end;
    end;
  end;
end;

ruleset n: Gen; e: Entry; g: Gpu do
  rule "late completion arrives"
    completion[n][e][g]
  ==>
  begin
    if entry[e].flush[g] = AWAITED & entry[e].gen[g] = n then
      entry[e].flush[g] := ANSWERED;
      busy[n][e][g] := false;
    elsif busy[n][e][g] then
      busy[n][e][g] := false;
      cut[n][e][g] := false;
    elsif FAULT != 1 then
      error "flush completion that no read awaits";
    end;
    completion[n][e][g] := false;
    settle_generation(e, g);
  end;

  rule "completion is lost"
    completion[n][e][g] & losses < LOSSES
  ==>
  begin
    completion[n][e][g] := false;
    losses := losses + 1;
  end;
end;

rule "epoch released"
  entry[release_entry].open
  & forall g: Gpu do entry[release_entry].mask[g] -> entry[release_entry].flush[g] = ANSWERED end
==>
var
  e: Entry;
  flush_error: boolean;
begin
  e := release_entry;
  for g: Gpu do
    assert entry[e].mask[g] | entry[e].flush[g] = IDLE "flush read for a GPU that the epoch did not write";
  end;

  for i: 0..EPOCH_RECORDS-1 do
    if i < entry[e].records then
      assert record_count > 0 & record_entry[0] = e "record released with another epoch";
      flush_error := entry[e].failed | carry_error;
      carry_error := false;
      if !flush_error then
        assert !write_in_flight(0) "record released before its data reached the GPU";
      end;
      for j: 0..SLOTS-2 do
        if j + 1 < record_count then
          record_entry[j] := record_entry[j + 1];
        end;
      end;
      record_count := record_count - 1;
      undefine record_entry[record_count];
      age_packets();
    end;
  end;

  if entry[e].packet_open & FAULT != 2 then
    carry_error := carry_error | entry[e].failed;
  end;

  entry[e].open := false;
  for g: Gpu do
    entry[e].mask[g] := false;
    entry[e].flush[g] := IDLE;
    settle_generation(e, g);
  end;
  entry[e].failed := false;
  undefine entry[e].records;
  undefine entry[e].packet_open;
  release_entry := (e + 1) % ENTRIES;
  rx_epochs_busy := rx_epochs_busy - 1;
end;

-- A reset of clk_rx alone. The clk_pcie side stops taking markers and
-- starting releases, drains its flush requests into the link, and then
-- clears its command queues, records and epoch table. Writes and reads
-- already in the link still reach their GPUs, and their tags stay busy.
rule "link cleared by a reset of clk_rx"
  resets < RESETS
==>
begin
  resets := resets + 1;

  rx_packet_open := false;
  rx_epoch_open := false;
  rx_epoch_entry := 0;
  for g: Gpu do
    rx_epoch_mask[g] := false;
  end;
  undefine rx_epoch_records;
  rx_epochs_busy := 0;

  for g: Gpu do
    command_queue[g].count := 0;
    undefine command_queue[g].item;
  end;
  record_count := 0;
  undefine record_entry;
  for g: Gpu do
    for i: 0..LINK_DEPTH-1 do
      if i < link[g].count then
        if link[g].item[i].kind = POSTED then
          link[g].item[i].packet := RELEASED;
        end;
      end;
    end;
  end;

  -- The cut reads are marked only for their own check, to keep the state
  -- space of the real model as it is.
  for e: Entry do
    for g: Gpu do
      if entry[e].flush[g] = AWAITED then
        if CUT_TAGS = 1 then
          cut[entry[e].gen[g]][e][g] := true;
        end;
        if FAULT = 1 then
          busy[entry[e].gen[g]][e][g] := false;
        end;
      end;
      entry[e].mask[g] := false;
      entry[e].flush[g] := IDLE;
      if FAULT != 6 then
        settle_generation(e, g);
      end;
    end;
    entry[e].open := false;
    entry[e].failed := false;
    undefine entry[e].records;
    undefine entry[e].packet_open;
  end;
  release_entry := 0;
  carry_error := false;
end;

invariant "an epoch holds a record or an open packet"
  forall e: Entry do
    entry[e].open -> (entry[e].records > 0 | entry[e].packet_open)
  end;
