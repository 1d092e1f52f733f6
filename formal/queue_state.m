-- planted faults for make model-faults, 0 in the real model:
-- 1 no bypass from the write-back register, whose word reaches the macro an edge later
-- 2 a stall or a missing buffer does not stop the segment at the issue point
-- 3 a used-up buffer stays valid in the written queue word
-- 4 no replay of the younger segment of the queue at a buffer end
-- 5 the slot lookup does not add a consume that is not yet applied
--
-- Lengths and offsets are in units of 32 bytes: a segment holds one or two,
-- a buffer two or three, so a segment crosses at most one buffer end.
const
  FAULT: 0;
  SLOTS: 2;
  ENTRIES: 4;
  ACCEPTED_DEPTH: 6;
  DRAIN_CYCLES: 14;

type
  Queue: scalarset(2);
  Offset: 0..2;
  SegmentLength: 1..2;
  BufferLength: 2..3;
  Sequence: 0..3;
  Slot: 0..SLOTS-1;
  EntryIndex: 0..ENTRIES-1;

  Descriptor: record
    sequence: Sequence;
    length: BufferLength;
  end;

  -- the queue-state word holds the offset and a copy of the current descriptor
  Word: record
    valid: boolean;
    offset: Offset;
    descriptor: Descriptor;
  end;

  Segment: record
    queue: Queue;
    length: SegmentLength;
    skip: 0..1;
  end;

  -- the slot head and the pending-consume flag are looked up with the word
  OffsetStage: record
    valid: boolean;
    entry: EntryIndex;
    word: Word;
    head: Slot;
    consumed: boolean;
  end;

  WriteBack: record
    valid: boolean;
    queue: Queue;
    word: Word;
  end;

  Install: record
    valid: boolean;
    queue: Queue;
    slot: Slot;
  end;

  Consume: record
    valid: boolean;
    queue: Queue;
  end;

  Piece: record
    sequence: Sequence;
    offset: Offset;
    length: 0..3;
  end;

var
  -- tables: queue-state macro, descriptor cache with its slot heads
  queue_word: array[Queue] of Word;
  descriptor: array[Queue] of array[Slot] of Descriptor;
  head: array[Queue] of Slot;

  -- ingress segment buffer and issue point
  entry_count: 0..ENTRIES;
  entry: array[EntryIndex] of Segment;
  issue: 0..ENTRIES;

  -- offset stage, write-back register, install read, consume on its way
  stage: OffsetStage;
  newest: WriteBack;
  installing: Install;
  consuming: Consume;

  -- reference: segments in arrival order and every buffer as software posted it
  accepted_count: 0..ACCEPTED_DEPTH;
  accepted: array[0..ACCEPTED_DEPTH-1] of Segment;
  posted_length: array[Queue] of array[Sequence] of BufferLength;
  expect_offset: array[Queue] of Offset;
  expect_sequence: array[Queue] of Sequence;
  expect_rest_valid: boolean;
  expect_rest: Piece;
  quiet_cycles: 0..DRAIN_CYCLES;

-- Check a placed piece against the reference. Segments are checked in
-- arrival order, and the rest of a segment must follow it at once.
procedure check_piece(s: Segment; p: Piece);
var
  q: Queue;
  offset: 0..4;
  length: BufferLength;
  rest: Piece;
begin
  if expect_rest_valid then
    assert s.skip > 0 "segment placed before the rest of the one ahead of it";
    assert p.sequence = expect_rest.sequence & p.offset = expect_rest.offset & p.length = expect_rest.length "rest of a segment placed wrongly";
    expect_rest_valid := false;
    undefine expect_rest;
    return;
  end;

  assert s.skip = 0 & accepted_count > 0 "rest of a segment placed twice";
  assert accepted[0].queue = s.queue & accepted[0].length = s.length "segments placed out of order";
  for i: 0..ACCEPTED_DEPTH-2 do
    if i + 1 < accepted_count then
      accepted[i] := accepted[i + 1];
    end;
  end;
  accepted_count := accepted_count - 1;
  undefine accepted[accepted_count];

  q := s.queue;
  length := posted_length[q][expect_sequence[q]];
  offset := expect_offset[q] + s.length;
  assert p.sequence = expect_sequence[q] "segment placed in the wrong buffer";
  assert p.offset = expect_offset[q] "segment placed at the wrong offset";
  if offset < length then
    assert p.length = s.length "segment cut without a buffer end";
    expect_offset[q] := offset;
  else
    assert p.length = length - expect_offset[q] "segment cut at the wrong place";
    undefine posted_length[q][expect_sequence[q]];
    expect_sequence[q] := (expect_sequence[q] + 1) % 4;
    expect_offset[q] := 0;
    if offset > length then
      rest.sequence := expect_sequence[q];
      rest.offset := 0;
      rest.length := offset - length;
      expect_rest := rest;
      expect_rest_valid := true;
      expect_offset[q] := offset - length;
    end;
  end;
end;

procedure release_oldest();
begin
  for i: 0..ENTRIES-2 do
    if i + 1 < entry_count then
      entry[i] := entry[i + 1];
    end;
  end;
  entry_count := entry_count - 1;
  undefine entry[entry_count];
  issue := issue - 1;
end;

-- one clk_rx cycle
procedure clock(input_valid: boolean; input: Segment; stall: boolean; stale_match: boolean; refill: BufferLength);
var
  s: Segment;
  w: Word;
  q: Queue;
  left: 1..2;
  offset: 0..4;
  p: Piece;
  result: WriteBack;
  head_slot: Slot;
  true_head: Slot;
  install_slot: Slot;
  consume: boolean;
  install: boolean;
  rewind: boolean;
  stalled: boolean;
  rewind_to_issue: boolean;
  final: boolean;
  next_stage: OffsetStage;
  issue_queue: Queue;
  consumed_queue: Queue;
  d: Descriptor;
begin
  if input_valid | stall then
    quiet_cycles := 0;
  elsif quiet_cycles < DRAIN_CYCLES then
    quiet_cycles := quiet_cycles + 1;
  end;

  -- offset stage
  result.valid := false;
  undefine result.queue;
  undefine result.word;
  undefine install_slot;
  consume := false;
  install := false;
  rewind := false;
  stalled := false;
  rewind_to_issue := false;
  final := false;
  if stage.valid then
    s := entry[stage.entry];
    q := s.queue;
    w := stage.word;
    left := s.length - s.skip;
    head_slot := stage.head;
    if stage.consumed & FAULT != 5 then
      head_slot := (head_slot + 1) % SLOTS;
    end;
    true_head := head[q];
    if consuming.valid & consuming.queue = q then
      true_head := (true_head + 1) % SLOTS;
    end;
    assert head_slot = true_head "slot head seen without the consume on its way";

    if stall | !w.valid then
      -- a stalled segment without a buffer still starts its install
      rewind := true;
      stalled := true;
      if !w.valid then
        install := true;
        install_slot := head_slot;
      end;
    else
      offset := w.offset + left;
      p.sequence := w.descriptor.sequence;
      p.offset := w.offset;
      result.valid := true;
      result.queue := q;
      result.word := w;
      if offset < w.descriptor.length then
        p.length := left;
        result.word.offset := offset;
        final := true;
      else
        p.length := w.descriptor.length - w.offset;
        result.word.offset := 0;
        result.word.valid := FAULT = 3;
        consume := true;
        if offset > w.descriptor.length then
          -- the rest is replayed against the next descriptor
          rewind := true;
          install := true;
          install_slot := (head_slot + 1) % SLOTS;
          entry[stage.entry].skip := s.skip + p.length;
        else
          final := true;
          if issue < entry_count & FAULT != 4 then
            if entry[issue].queue = q then
              -- the younger segment looked up the slot state before this consume
              rewind := true;
              rewind_to_issue := true;
              install := true;
              install_slot := (head_slot + 1) % SLOTS;
            end;
          elsif issue = entry_count & stale_match then
            -- An empty issue point compares the stale queue of its entry,
            -- so the next descriptor may be installed for no segment.
            rewind := true;
            rewind_to_issue := true;
            install := true;
            install_slot := (head_slot + 1) % SLOTS;
          end;
        end;
      end;
      check_piece(s, p);
    end;
  end;

  -- lookup at the issue point: install read, offset stage, write-back
  -- register or macro, and the slot state, all as they stand before this edge
  next_stage.valid := issue < entry_count & (!rewind | (stalled & FAULT = 2));
  if next_stage.valid then
    next_stage.entry := issue;
    issue_queue := entry[issue].queue;
    assert !(consume & issue_queue = q) "younger segment issued past a buffer end of its queue";
    next_stage.head := head[issue_queue];
    next_stage.consumed := consuming.valid & consuming.queue = issue_queue;
    if installing.valid & installing.queue = issue_queue then
      next_stage.word.valid := true;
      next_stage.word.offset := 0;
      next_stage.word.descriptor := descriptor[issue_queue][installing.slot];
    elsif result.valid & result.queue = issue_queue then
      next_stage.word := result.word;
    elsif FAULT != 1 & newest.valid & newest.queue = issue_queue then
      next_stage.word := newest.word;
    else
      next_stage.word := queue_word[issue_queue];
    end;
  else
    undefine next_stage;
    next_stage.valid := false;
  end;

  -- edge: macro write, write-back register
  if newest.valid then
    queue_word[newest.queue] := newest.word;
  end;
  newest := result;

  -- slot state: the consume of the last cycle frees its slot, which is
  -- refilled at once, so a queue never runs out of descriptors
  if consuming.valid then
    consumed_queue := consuming.queue;
    d := descriptor[consumed_queue][head[consumed_queue]];
    descriptor[consumed_queue][head[consumed_queue]].sequence := (d.sequence + SLOTS) % 4;
    descriptor[consumed_queue][head[consumed_queue]].length := refill;
    posted_length[consumed_queue][(d.sequence + SLOTS) % 4] := refill;
    head[consumed_queue] := (head[consumed_queue] + 1) % SLOTS;
  end;
  undefine consuming;
  consuming.valid := consume;
  if consume then
    consuming.queue := q;
  end;

  undefine installing;
  installing.valid := install;
  if install then
    installing.queue := q;
    installing.slot := install_slot;
  end;

  -- issue point: back to the stage's segment, held, or on
  if rewind & !rewind_to_issue then
    issue := stage.entry;
  elsif !rewind & issue < entry_count then
    issue := issue + 1;
  end;
  stage := next_stage;

  if final then
    assert stage.valid -> stage.entry > 0 "segment released while in the offset stage";
    assert entry[0].queue = q "segment released out of order";
    release_oldest();
    if stage.valid then
      stage.entry := stage.entry - 1;
    end;
  end;

  if input_valid then
    assert entry_count < ENTRIES "ingress buffer overflow";
    entry[entry_count] := input;
    entry_count := entry_count + 1;
    accepted[accepted_count] := input;
    accepted_count := accepted_count + 1;
  end;
end;

startstate
begin
  for q: Queue do
    queue_word[q].valid := false;
    queue_word[q].offset := 0;
    undefine queue_word[q].descriptor;
    head[q] := 0;
    for k: Slot do
      descriptor[q][k].sequence := k;
      descriptor[q][k].length := 2;
    end;
    for n: Sequence do
      if n < SLOTS then
        posted_length[q][n] := 2;
      else
        undefine posted_length[q][n];
      end;
    end;
    expect_offset[q] := 0;
    expect_sequence[q] := 0;
  end;
  entry_count := 0;
  undefine entry;
  issue := 0;
  undefine stage;
  stage.valid := false;
  undefine newest;
  newest.valid := false;
  undefine installing;
  installing.valid := false;
  undefine consuming;
  consuming.valid := false;
  accepted_count := 0;
  undefine accepted;
  expect_rest_valid := false;
  undefine expect_rest;
  quiet_cycles := 0;
end;

-- One cycle: a segment arrives or not, the offset stage stalls or not, the
-- stale queue at an empty issue point matches or not, and the length of the
-- descriptor that refills a consumed slot. A stall, a stale match and a
-- second refill length are offered only where they can change the outcome.
ruleset q: Queue; length: SegmentLength; stall: boolean; stale_match: boolean; refill: BufferLength do
  rule "cycle with a segment"
    entry_count < ENTRIES & accepted_count < ACCEPTED_DEPTH
    & (stall -> stage.valid)
    & (refill != 2 -> consuming.valid)
    & (stale_match -> stage.valid & issue = entry_count & entry[stage.entry].queue = q)
  ==>
  var
    s: Segment;
  begin
    s.queue := q;
    s.length := length;
    s.skip := 0;
    clock(true, s, stall, stale_match, refill);
  end;
end;

ruleset stall: boolean; refill: BufferLength do
  rule "cycle without a segment"
    (stall -> stage.valid) & (refill != 2 -> consuming.valid)
  ==>
  var
    s: Segment;
  begin
    undefine s;
    clock(false, s, stall, false, refill);
  end;
end;

invariant "tables agree with the reference when the pipeline is empty"
  (entry_count = 0 & !newest.valid & !installing.valid & !consuming.valid)
  -> forall q: Queue do
       (queue_word[q].valid
        -> queue_word[q].offset = expect_offset[q]
           & queue_word[q].descriptor.sequence = expect_sequence[q])
       & (!queue_word[q].valid
          -> expect_offset[q] = 0
             & descriptor[q][head[q]].sequence = expect_sequence[q])
     end;

invariant "the pipeline drains within DRAIN_CYCLES quiet cycles"
  quiet_cycles = DRAIN_CYCLES -> entry_count = 0 & !stage.valid & !newest.valid;
