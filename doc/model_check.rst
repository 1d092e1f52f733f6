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
completion orderer with one generation per entry and GPU, in the working tree
of 92524d1.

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
  before it failed with a packet open. Each of the entry's GPUs then takes
  its generation by the rule below.
* A reset of clk_rx, once in each run and at any point, clears the clk_rx
  side, the command queues, the records and the epoch table, and the next
  epoch opens in entry 0 again. Writes and flush reads already in a GPU's
  link still reach it, and the tags of the reads that the reset cut off stay
  busy.

Each entry keeps one generation per GPU (``gen[e][g]`` in the orderer). While
an entry and GPU have no read of the entry's present use, that is no marker
taken for them since the last release or link clear, they take the other
generation as soon as their own tag is busy and the other one is free. The
orderer decides this on the busy bits after the cycle's transfer and
completion, so the change is made in the edge that frees a tag or leaves the
entry and GPU idle. The model does the same in one step: a release, a link
clear and a completion that frees a tag each apply the rule to the entries
and GPUs that they touch. From the marker to the release or link clear the
generation holds, and completions are matched against it. An entry and GPU
whose own tag is free keep their generation, and where both tags are busy
they keep it until one comes free. A marker taken while the flush request
buffer holds it has its own tag free, so no change can happen there.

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
     - at most 1 (2 for fault 4)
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
       "epoch entry took the generation of a read still out", "flush marker
       failed with no read of the other generation of its entry out", "flush
       marker failed with no read of the other generation to its GPU out"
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
  waits until that buffer is empty, and a marker waiting there has its own
  tag free, so no generation decision changes.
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
per epoch to two entries and one record. At the former size, with one
generation per entry (working tree of b9dd477), the verifier had not finished
after 300 s on four threads, with 45.1 million states explored with the reset
(``formal/run.sh -s ENTRIES=3 -s EPOCH_RECORDS=2 ordering``) and 39.4 million
without it (the same with ``-s RESETS=0``). Two resets (``-s RESETS=2``) did
not finish within 300 s either. Two entries still let an entry come round
while a tag of its earlier use is busy, and one record per epoch still lets an
epoch close on its timer with a packet open. Left out by the cut are a closed
epoch waiting between the oldest and the open one, and an epoch with several
records, which all carry its flush_error. The pipeline model was not cut down.

One generation per entry and GPU adds two bits to the state and raises the
message model from 13.9 million states (one generation per entry, b9dd477) to
32.6 million, which still finishes in 201 s on four threads, so the model was
not cut further. The bound on time-outs leaves out an entry and GPU whose
reads of both generations timed out. The rule then keeps the generation until
one of the two completions returns, which is the case of the ``CUT_TAGS``
trace below with a time-out in place of the reset.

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
   * - Message model 4: a read waits for its busy tag (two completions
       lost)
     - "deadlock"
   * - Message model 5: an idle entry and GPU take the other generation
       while the tag of that generation is still busy
     - "epoch entry took the generation of a read still out"
   * - Message model 6: a link clear leaves every generation as it is
     - "flush marker failed with no read of the other generation of its
       entry out" (``PAIR_GENERATIONS`` off), "flush marker failed with no
       read of the other generation to its GPU out" (``BOTH_GENERATIONS``
       off)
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

With one lost completion, fault 4 is no longer found (no error in 18.2
million states, ``formal/run.sh ordering 4 deadlock`` on four threads). A
marker that waits leaves its entry and GPU idle, so they take the other
generation once its tag comes free, and only two lost completions on one
entry and GPU stop the port. ``make model-faults`` therefore runs fault 4 with
``-s LOSSES=2``.

Three checks of the message model are selected by constants of their own.
The first two are on in the real model and pass. The third is stricter than
the interface specification, fails on the design and is a listed miss, run
by ``make model-known-misses``.

.. list-table::
   :header-rows: 1

   * - Check
     - Message
     - Rule
     - Result
   * - ``BOTH_GENERATIONS``
     - "flush marker failed with no read of the other generation of its
       entry out"
     - A marker fails at once only while a tag of the other generation of
       its entry is busy, on some GPU.
     - Passes (``make model``). It failed on one generation per entry
       (working tree of b9dd477).
   * - ``PAIR_GENERATIONS``
     - "flush marker failed with no read of the other generation to its GPU
       out"
     - The same for the other generation of the marker's own GPU, the rule
       of the interface specification (Epochs and completion records).
     - Passes (``make model``).
   * - ``CUT_TAGS``
     - "flush marker failed on the tag of a read cut off by a reset"
     - No marker fails at once on the tag of a read that a reset of clk_rx
       cut off.
     - Fails (``make model-known-misses``), 164,696 states, 21 steps.

With one generation per entry, an entry whose read timed out and that a reset
cleared before its release kept its generation, and the first marker after
the reset failed on the timed-out read's tag with the other generation free
(``BOTH_GENERATIONS``, ``tests/cases/model/marker_fails_on_one_generation.txt``).
With one generation per entry and GPU that entry and GPU take the free
generation at the link clear.

The ``CUT_TAGS`` trace remains. A read of entry 0 to GPU 0 times out and its
completion is held, the entry is released and takes generation 1 for GPU 0,
and its next read to GPU 0 is cut off by a reset. Both tags of entry 0 and
GPU 0 are then out, so the first marker after the reset fails at once on the
cut read's tag. The specification allows this. A read sent with either tag
could be answered by the old completion, so no rule with one generation bit
can send one, and a marker that waited would stop the port if the completion
were lost. If the held completion returns before the marker, the entry and
GPU take its generation in that edge and the marker sends a read. The trace
is written up in ``tests/cases/model/marker_fails_on_cut_read.txt``.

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
generation rule per entry and GPU, which faults 5 and 6 take away.

Running
-------

``make model`` installs Rumur (Debian package ``rumur``) when it is missing,
then generates, compiles (``-O2 -mcx16``) and runs both verifiers on four
threads, the message model with ``BOTH_GENERATIONS`` and ``PAIR_GENERATIONS``
on. ``make model-faults`` runs every planted fault on one thread, so that the
first violation found, and so the trace, is the same in every run. Fault 4
runs with two lost completions, and fault 6 runs twice, once with each
generation check alone. ``make model-known-misses`` runs each check named in
``MODEL_MISSES`` (``CUT_TAGS``) in the same way, prints one line for each, and
fails while any of them fails. All three run outside CI. ``MODEL_BUILD`` sets
the output folder (``build/model`` by default). A verifier that runs longer
than ``MODEL_LIMIT`` seconds (300) fails, as does a missing tool, a crash, or
a fault found with another message than the expected one. ``formal/run.sh -s
NAME=VALUE`` sets a constant of the model for one run, such as a size. Each
run prints one line:

.. code-block:: text

   MODEL PASS ordering: 32559256 states in 201 s
   MODEL PASS ordering_fault5: fails as planted (epoch entry took the generation of a read still out) after 17300 states in 1 s
   MODEL FAIL ordering_cut_tags: Assertion failed: .../ordering_cut_tags.m:397.5-86: flush marker failed on the tag of a read cut off by a reset

The figures below are from ``make model`` on the working tree of 92524d1 with
the per-GPU generation rule of the completion orderer, with ``make
model-faults`` and ``make model-known-misses`` on the same tree, on an Intel
Xeon host at 2.0 GHz. ``make model`` took 5 min 19 s in all, compiling
included.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - States
     - Rules fired
     - Time
   * - ``ordering``
     - 4
     - 32,559,256
     - 173,680,596
     - 201 s
   * - ``queue_state``
     - 4
     - 10,271,385
     - 63,584,403
     - 102 s
   * - ``ordering`` fault 4, two losses
     - 1
     - 1,069,015
     - 4,128,103
     - 21 s
   * - ``ordering`` fault 5
     - 1
     - 17,300
     - 51,299
     - 1 s
   * - other faults
     - 1
     - 12 to 7,604
     - up to 21,908
     - under 1 s
   * - ``CUT_TAGS``
     - 1
     - 164,696
     - 549,369
     - 3 s

A state takes 180 bits in the message model and 192 bits in the pipeline
model. Without the reset, the message model at its present size has
2,692,700 states (``formal/run.sh -s RESETS=0 ordering``, four threads, 15 s),
so the reset accounts for most of its states.

Bench cases
-----------

The traces that concern the generation rule after a reset of clk_rx are also
cases of the flush tag testbench, run by ``make bench-flush-tags`` outside the
sign-off bench. Its top ``tb_flush_tags`` (``tests/flush_tags``) drives the
block through its ports alone. It holds the completions of chosen flush reads,
answers every other read after 400 ns, and holds rst_rx_n for 32 clk_rx
cycles, so that the link clear has acted before a held completion is
returned. Every packet is one 64-byte segment, and queue q takes its buffers
on GPU q mod 8. The block is built with EPOCH_ENTRIES at 16 and runs with
FLUSH_TIMEOUT at 0x800. Each case starts from the power-on reset, in which the
first epoch takes entry 0 with every tag free, as it does after a reset of
clk_rx with no read out.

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

A case that does not reach the state that it was written for (a read with
another tag, or a record released too early) fails with a message that
starts with "bench:", and the target reports it as not run. The target fails
while any case fails or cannot run.

.. list-table:: Bench cases on the RTL
   :header-rows: 1

   * - Case
     - Stimulus
     - One generation per entry (70ccd9d)
     - One generation per entry and GPU
   * - ``case=one_generation``
     - Read 0x000 to GPU 0 times out, and the reset clears entry 0 before its
       release. The next packet writes GPU 0.
     - Miss. No flush read after the reset, flush_error in the record,
       FLUSH_TIMEOUTS 2 against 1.
     - Pass. The read after the reset has tag 0x200.
   * - ``case=cut_read``
     - Read 0x000 to GPU 0 times out, entry 0 comes round on GPU 1, and the
       reset cuts its read off. 0x000 returns before the clk_rx side comes
       back, and the next packet writes GPU 1.
     - Miss. No flush read after the reset, flush_error in the record,
       FLUSH_TIMEOUTS 2 against 1.
     - Pass. The cut read has tag 0x001, the read after the reset 0x201.
   * - ``case=cut_read_one_gpu``
     - The same on GPU 1 alone: read 0x001 times out, the next read of entry
       0 to GPU 1 is cut off, and 0x001 returns before the clk_rx side comes
       back.
     - Not run.
     - Pass. The cut read has tag 0x201, the read after the reset 0x001.

In every passing case the record after the reset is clear of flush_error,
FLUSH_TIMEOUTS reads 1 and UNEXPECTED reads 0. The results on one generation
per entry are from ``make bench-known-misses`` (Verilator) and its
four-state variant on the working tree of commit a38f558, whose completion
orderer is that of 70ccd9d. Those with one generation per entry and GPU are
from ``make bench-flush-tags`` (Verilator) on the working tree of 92524d1
with the per-GPU generation rule of the completion orderer. The four-state
target ``make bench-flush-tags-event`` was not run on that tree.

No bench case follows the ``CUT_TAGS`` trace, in which the timed-out
completion is still out at the first marker after the reset. The
specification allows its outcome, so a case of it would have to accept
flush_error in the record after the reset, which the first record rule above
does not allow when the only failed reads were raised before the packet
started.
