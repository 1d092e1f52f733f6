Ordering model check
====================

The block releases a completion record only after the flush reads of every GPU
that its packet wrote have returned, and it places each byte of a queue in the
buffer and at the offset that software expects. Both rules depend on the order
of messages across two clock domains and on a pipeline that reads the queue
state and writes it back two cycles later. They are checked in two Murphi
models in ``formal/``, which the model checker Rumur turns into a verifier in
C. The behaviour that they check is the one given in the interface
specification, sections Flush reads and completions, Epochs and completion
records, Buffers and writes, and Resets. The message model follows the
completion orderer of commit 70ccd9d, which no later commit has changed.

Message model
-------------

``formal/ordering.m`` covers the messages between the clk_rx side, the
command queues, the write issuer, the completion orderer and the PCIe
controller with its GPUs. Each rule is one step that a unit can take on its
own, so the checker tries every interleaving:

* A packet starts when a record slot is free, and pushes writes to either
  GPU, each with room for a later marker. Its last write pushes the record.
* The open epoch closes on its timer at any time, or when it holds its one
  record, and pushes one marker into the command queue of every GPU it
  wrote.
* The issuer takes the head of any GPU's command queue. A write enters that
  GPU's link with its last beat. A marker sends the flush read with tag
  {generation, entry, GPU}, which is busy from then on, or fails the epoch at
  once when that tag is still busy.
* The GPU takes the messages of its link in order. A read that is awaited
  completes at once and frees its tag. A read that is no longer awaited
  leaves a late completion, which arrives later and frees the tag, or is
  lost and leaves the tag busy.
* An awaited read times out, which marks its epoch failed. Its tag stays
  busy.
* The oldest epoch whose reads are all done releases its records in order,
  with flush_error when it failed, or for the first record when the epoch
  before it failed with a packet open. The entry then changes generation by
  the rule below.
* A reset of clk_rx, once in each run and at any point, clears the clk_rx
  side, the command queues, the records and the epoch table, and the next
  epoch opens in entry 0 again. Writes and flush reads already in a GPU's
  link still reach it, and the tags of the reads that the reset cut off stay
  busy.

An entry takes the other generation when it is released, and at a reset of
clk_rx when one of its reads is still awaited. In both cases it keeps its
generation instead while any tag of the other generation of that entry is
busy, on any GPU. This is the rule of the orderer after commit 70ccd9d, where
the generation bit toggles on ``(rel_hit || (link_clear && entry_live)) &&
!other_busy`` and ``other_busy`` ORs the entry's whole busy vector of the other
generation. An entry whose reads are all answered or timed out at a reset
keeps its generation, even while its own tags are busy.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - GPUs (symmetric)
     - 2
     - 8
   * - Epoch entries
     - 2
     - EPOCH_ENTRIES, 16 to 48
   * - Records per epoch
     - 1
     - 16
   * - Record slots
     - 2
     - 512
   * - Command queue entries per GPU
     - 2
     - 64
   * - Messages in a GPU's link
     - 2
     - not bounded
   * - Completions lost
     - at most 1
     - any
   * - Resets of clk_rx
     - at most 1
     - any

Queue-state pipeline model
--------------------------

``formal/queue_state.m`` covers the clk_rx segment path cycle by cycle, from
the four ingress entries and the issue point through the offset stage to the
write-back. One rule is one clk_rx cycle, in which a segment arrives or not
and the offset stage stalls or not. The model holds every table that the
pipeline reads and writes:

* The queue-state macro, written one edge after the write-back register.
* The descriptor slots of each queue and their head, which the issue point
  looks up with the queue word, together with a flag for a consume that has
  not reached the slot table yet.
* The install read, the offset-stage result and the write-back register,
  chosen in that order ahead of the macro.

The offset stage places a segment from its word, up to the buffer end. A
segment that runs past the end is placed up to it, and its rest is replayed
against the next descriptor. A segment that fills its buffer exactly cancels
the younger segment of its queue at the issue point, which is then replayed.
A segment without a buffer, or one that stalls, is rewound to the issue point
with the segments behind it. A reference model gets every segment in arrival
order and every buffer as software posted it.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Queues (symmetric)
     - 2
     - 128
   * - Ingress entries
     - 4
     - 4
   * - Descriptor slots per queue
     - 2
     - 4
   * - Segment length
     - 32 or 64 bytes
     - 1 to 64 bytes
   * - Buffer length
     - 64 or 96 bytes
     - 64 bytes to 16 KB
   * - Segments accepted and not yet placed
     - at most 6
     - not bounded

Properties
----------

Each property is an assertion or an invariant, and its message is the one that
the verifier prints when it fails.

.. list-table::
   :header-rows: 1

   * - Kind
     - Model
     - Message
   * - Ownership
     - message
     - "flush tag reused while its earlier read can still complete", "two
       completions with one tag", "marker for a GPU that its epoch did not
       write", "second marker for one GPU", "epoch closed into a busy entry",
       "epoch entry took the generation of a read still out"
   * - Ownership
     - pipeline
     - "younger segment issued past a buffer end of its queue", "slot head
       seen without the consume on its way", "tables agree with the reference
       when the pipeline is empty"
   * - Data
     - message
     - "record released before its data reached the GPU"
   * - Data
     - pipeline
     - "segment placed in the wrong buffer", "segment placed at the wrong
       offset", "segment cut at the wrong place", "segment cut without a
       buffer end", "rest of a segment placed wrongly"
   * - Order
     - message
     - "flush read sent before the last beat of an earlier write to its
       GPU", "record released with another epoch"
   * - Order
     - pipeline
     - "segments placed out of order", "segment released out of order",
       "segment placed before the rest of the one ahead of it"
   * - Unexpected message
     - message
     - "flush completion that no read awaits"
   * - Deadlock
     - message
     - the verifier's own check, a state from which no rule changes anything
   * - Deadlock
     - pipeline
     - "the pipeline drains within DRAIN_CYCLES quiet cycles" (14 cycles
       without an arrival or a stall)

The pipeline model always has a cycle without a segment to take, so the
verifier's own deadlock check cannot fail there, and the drain invariant
takes its place. In the message model the reset of clk_rx can be taken in
every state until it is used. A run that takes it in the start state goes on
as a run without a reset, so the deadlock check still covers every
run without one. Both models also assert that no queue, link or ingress entry
overflows.

Decisions of the models
-----------------------

The models decide these points, which the documents leave open or which a
model of this size must simplify:

* A write is one message that enters its GPU's link with its last beat, and a
  flush read enters the link when its marker is taken. The two-entry flush
  request buffer of the orderer is folded into the link, so a tag is busy from
  its marker on, where the design sets it at the transfer. The link clear
  waits until that buffer is empty, so no generation decision changes.
* A reset of clk_rx is one step. In the design, the clk_pcie side first stops
  taking markers and starting releases and drains, while reads still complete
  and time out. The model reaches the same states by taking those steps ahead
  of the reset. A release is also one step, so an epoch whose release the
  reset stops is one that the model had not yet released.
* The epoch's GPU mask, record count and packet-open bit, and the records,
  reach the clk_pcie side at the close and at the packet end. A later arrival
  would only delay a release, which waits for it.
* A write that opens an epoch in mid-packet waits for a free entry. The
  design instead holds back the close of an epoch with a packet open until
  an entry is free, so the model allows more orders than the design.
* A read times out at any time, where the design's time-outs follow the
  order of their deadlines. To bound the state space, a read times out only
  while no other tag is out of use, that is busy with no read awaiting it.
  Such a tag belongs to a read that timed out or that a reset cut off. The
  model therefore never has timed-out reads in both generations of one entry,
  nor a time-out while a read that the reset cut off is still out.
* A completion with fl_cpl_err is left out. For the orderer it is a time-out
  whose late completion has already arrived, which the model covers.
* Packets have no segments in the message model and no marks in the pipeline
  model. The cycle without issue that follows each packet end only delays a
  segment at the issue point, the same as a later arrival.
* Lengths are counted in units of 32 bytes. A buffer of 96 bytes is not a
  legal descriptor. It stands for a buffer whose end falls inside a segment,
  and the 15-bit end compare with the last-block flag is not modeled.
* A consumed descriptor slot is refilled at the edge that applies the
  consume, so a queue never runs out of descriptors.
* Where the issue point holds no segment, the design compares the stale queue
  of its entry with the queue whose buffer ends. The model lets that compare
  match or not, so the next descriptor may be installed with no segment to
  take it.
* A segment that stalls without a buffer still starts its install, as the
  design does.
* The word written back at a buffer end has its offset set to 0. The design
  writes an offset that is never read.

Left out
--------

The message model holds one reset of clk_rx. A second one, a reset of
clk_pcie (which frees every tag), the link reset's own handshake, descriptor
starvation with its truncated packets, the staging ring, the record banks and
the crossing FIFOs are not modeled. The testbench covers them (runs
``reset_rx``, ``reset_pcie``, ``starvation`` and ``paused_gpu``).

The message model was cut down to meet the five-minute limit when the reset
and the generation rule were added, from three epoch entries and two records
per epoch to two entries and one record. At the former size the verifier had
not finished after 300 s on four threads, with 45.1 million states explored
with the reset (``formal/run.sh -s ENTRIES=3 -s EPOCH_RECORDS=2 ordering``) and
39.4 million without it (the same with ``-s RESETS=0``), against 13.9
million states in all at the present size. Two entries still let an entry
come round while a tag of its earlier use is busy, and one record per epoch
still lets an epoch close on its timer with a packet open. Left out by the cut
are a closed epoch waiting between the oldest and the open one, and an epoch
with several records, which all carry its flush_error. Two resets (``-s
RESETS=2``) did not finish within 300 s either. The pipeline model was not cut
down.

Results
-------

Both models pass, and neither finds a counterexample against the design for
the properties above. Each model also has planted faults, selected by its
``FAULT`` constant, and each fault is found with its own message. The traces
and the testbench case that covers each of them are listed in
``formal/COUNTEREXAMPLES.rst``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Message
   * - Message model 1: tags without generation and busy hold
     - "flush tag reused while its earlier read can still complete"
   * - Message model 2: no carry of a failed epoch into the open packet's
       record
     - "record released before its data reached the GPU"
   * - Message model 3: marker taken ahead of the write before it
     - "flush read sent before the last beat of an earlier write to its
       GPU"
   * - Message model 4: a read waits for its busy tag
     - "deadlock"
   * - Message model 5: release and link clear change the generation while
       a tag of the other one is busy, as before commit 70ccd9d
     - "epoch entry took the generation of a read still out"
   * - Pipeline model 1: no bypass from the write-back register
     - "segment placed in the wrong buffer"
   * - Pipeline model 2: a stall or a missing buffer does not stop the
       segment at the issue point
     - "segment placed at the wrong offset"
   * - Pipeline model 3: a used-up buffer stays valid in the written word
     - "tables agree with the reference when the pipeline is empty"
   * - Pipeline model 4: no replay of the younger segment at a buffer end
     - "younger segment issued past a buffer end of its queue"
   * - Pipeline model 5: the slot lookup misses a consume not yet applied
     - "slot head seen without the consume on its way"

Two further checks of the message model fail on the design and are listed
misses. Each is selected by a constant of its own and run by ``make
model-known-misses``. Both concern an entry that keeps its generation at the
link clear of a reset of clk_rx.

.. list-table::
   :header-rows: 1

   * - Check
     - Message
     - Rule
   * - ``BOTH_GENERATIONS``
     - "flush marker failed with no read of the other generation of its
       entry out"
     - A marker fails at once only while reads of both generations of one
       entry are out (interface specification, Flush reads and completions).
   * - ``CUT_TAGS``
     - "flush marker failed on the tag of a read cut off by a reset"
     - No record carries flush_error and no time-out is counted unless a
       flush read failed, the fault that commit 70ccd9d removed for one case.

In the first trace an entry whose read timed out is cleared by the reset
before its release. It has no read awaited, so it keeps its generation, and
the first marker after the reset fails on the timed-out read's tag. In the
second trace an entry has a read awaited at the reset while a timed-out read
of its other generation is still out. It keeps its generation, and the first
marker after the reset fails on the tag of the read that the reset cut off.
Where both generations of an entry are busy at its release or link clear,
either may come free first, so no rule that chooses the generation at those
two points can meet the first check in every case. Both traces are testbench
cases in ``tests/cases/model``.

The buffer-end replay (design review, finding 3) is needed because of the
slot table's timing rather than the queue word's. The younger segment at the
issue point would see the used-up word through the bypass and install a
descriptor anyway, but its slot head is looked up in the cycle in which the
older segment consumes, before the consume reaches the slot table, so that
install would read the used-up slot. A pipeline model that applies a consume
to the slot head at once passes without the replay. The model therefore keeps
the slot lookup and the pending-consume flag with the queue word.

The message model checks the fixes of design review findings 2, R1 and R2:
the marker behind the last beat of the write ahead of it, the generation bit
with the busy hold of a timed-out tag, and the carry of a failed epoch into
the record of a packet that was open at its close. It also checks the
generation rule of commit 70ccd9d, which fault 5 takes away.

Running
-------

``make model`` installs Rumur (Debian package ``rumur``) when it is missing,
then generates, compiles (``-O2 -mcx16``) and runs both verifiers on four
threads. ``make model-faults`` runs every planted fault on one thread, so that
the first violation found, and so the trace, is the same in every run. ``make
model-known-misses`` runs the two listed checks in the same way and fails
while the design misses them. All three run outside CI. ``MODEL_BUILD`` sets
the output folder (``build/model`` by default). A verifier that runs longer
than ``MODEL_LIMIT`` seconds (300) fails, as does a missing tool, a crash, or a
fault found with another message than the expected one. ``formal/run.sh -s
NAME=VALUE`` sets a constant of the model for one run, such as a size. Each
run prints one line:

.. code-block:: text

   MODEL PASS ordering: 13859512 states in 86 s
   MODEL PASS ordering_fault5: fails as planted (epoch entry took the generation of a read still out) after 6393 states in 0 s

The figures below are from ``make model``, ``make model-faults`` and ``make
model-known-misses`` on the working tree of commit b9dd477, whose RTL is that
of 70ccd9d, on an Intel Xeon host at 2.0 GHz.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - States
     - Rules fired
     - Time
   * - ``ordering``
     - 4
     - 13,859,512
     - 74,265,532
     - 86 s
   * - ``queue_state``
     - 4
     - 10,271,385
     - 63,584,403
     - 107 s
   * - ``ordering`` fault 4
     - 1
     - 118,601
     - 403,789
     - 2 s
   * - other faults
     - 1
     - 12 to 8,047
     - up to 22,776
     - under 1 s
   * - ``BOTH_GENERATIONS``
     - 1
     - 6,074
     - 16,656
     - under 1 s
   * - ``CUT_TAGS``
     - 1
     - 95,172
     - 308,716
     - 1 s

A state takes 176 bits in the message model and 192 bits in the pipeline
model. Without the reset, the message model at its present size has 674,312
states (``formal/run.sh -s RESETS=0 ordering``, 4 s), so the reset accounts
for nearly all of its states.

Bench cases
-----------

Each listed miss is also a testbench case, run by ``make
bench-known-misses`` outside the sign-off bench. The bench top
``tb_flush_tags`` (``tests/known_misses``) drives the block through its ports
alone and follows the case files in ``tests/cases/model`` step by step. It
holds the completion of the first flush read to a chosen GPU, answers every
other read after 400 ns, and holds rst_rx_n for 32 clk_rx cycles, so that the
link clear has acted before a held completion is returned. Every packet is one
64-byte segment, and queue q takes its buffers on GPU q mod 8. The block is
built with EPOCH_ENTRIES at 16 and runs with FLUSH_TIMEOUT at 0x800. Each case
starts from the power-on reset, in which the first epoch takes entry 0 with
every tag free, as it does after a reset of clk_rx with no read out.

The bench holds every record to the rule of the interface specification,
stricter than the main bench:

* A record may carry flush_error only when a flush read raised since its
  packet started has failed with an error or timed out. A tag that is merely
  busy is not enough.
* A record whose packet wrote a GPU must have a flush read to that GPU after
  the write ended, or else both generations of some entry's tag for that GPU
  must have been out since the write.
* After the held completions are returned, FLUSH_TIMEOUTS equals the reads
  that timed out while still awaited, and UNEXPECTED reads 0.

A case that does not reach the state of its trace (a read with another tag,
or a record released too early) fails with a message that starts with
"bench:", and the target reports it as not run. The target fails while any
case fails or cannot run, and lists every message of each miss.

.. list-table:: Bench cases on the RTL
   :header-rows: 1

   * - Case
     - Model check
     - Result on the RTL
   * - ``case=one_generation``
     - ``BOTH_GENERATIONS``
     - Miss. The packet after the reset writes GPU 0 with no flush read to
       it, while only tag 0x000 is out. Its record carries flush_error,
       FLUSH_TIMEOUTS reads 2 against 1, and UNEXPECTED reads 0.
   * - ``case=cut_read``
     - ``CUT_TAGS``
     - Miss. The packet after the reset writes GPU 1 with no flush read to
       it, while only tag 0x201 is out. Its record carries flush_error,
       FLUSH_TIMEOUTS reads 2 against 1, and UNEXPECTED reads 0.

Both results are from ``make bench-known-misses`` (Verilator) and ``make
bench-known-misses-event`` (the four-state simulator) on the working tree of
commit a38f558, whose completion orderer is that of 70ccd9d. Both simulators
gave the same messages at the same times, as the case files predicted. The
messages of the first case were:

.. code-block:: text

   case=one_generation: miss
     BENCH FAIL at 2603.411 ns: record of queue 8, sequence 0: no flush read for GPU 0 after its write, so its marker failed at once with only one generation out (tags out for GPU 0: 0x000)
     BENCH FAIL at 2603.411 ns: record of queue 8, sequence 0, has flush_error, but no flush read since its packet started failed
     BENCH FAIL at 2603.411 ns: record of queue 8, sequence 0, has flush_error = 1, expected 0
     BENCH FAIL at 3108.856 ns: FLUSH_TIMEOUTS reads 2, expected 1

To show that the misses lie in the orderer and not in the bench, both cases
were also run on a copy of the RTL that was changed in one place. In that
copy, an entry with no marker taken since its last release or link clear
takes the other generation as soon as a tag of its own generation is out and
none of the other one is. With that change both cases pass in both simulators. The first read
after the reset goes out with tag 0x200 in the first case and with tag 0x001
in the second, each record is clear of flush_error, and FLUSH_TIMEOUTS reads
1. The copy is not part of the design, and the rule it applies has not been
checked in the model.
