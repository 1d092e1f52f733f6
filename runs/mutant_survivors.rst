Mutant survivors
================

The sign-off mutant check had passed its bars with eight survivors on commit
a0161f0. By commit 212a0e4 the RTL had gained two more (an unused-byte count
in the ingress and the reset synchronizer's select), and the check failed its
bar of 85% over all modules. Each survivor was traced to what it changes at
the ports, and a case was added for every one that changes anything a
testbench can hold the block to. Both columns below are from commit 212a0e4,
the second with the new cases (commits bd2bd4d to 1706058).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All, default draw
     - 24 of 30 (80.0%, fails)
     - 28 of 30 (93.3%)
   * - Control, default draw
     - 16 of 20 (80.0%)
     - 18 of 20 (90.0%)
   * - All, seed 2
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
   * - Control, seed 2
     - 16 of 20 (80.0%)
     - 17 of 20 (85.0%)
   * - Line coverage
     - 98.9%
     - 99.5%
   * - Branch coverage
     - 99.1%
     - 99.5%

The main bench alone, which is what binds at a release, gives the same
figures after the change except in the seed 2 draw, where it catches 27 of 30
over all modules and 16 of 20 in control logic. The main bench takes 15.1 s
for its twelve runs.

Cases and what they catch
-------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case
   * - Refill scan steps back a group after a request in an odd group
     - After a reset of clk_rx the refill requests must ask for queues 0 to
       127 in order. The starvation run holds the sweep at queue 25 while
       queue 20 uses up a buffer.
   * - Flush timer restarts from the new FLUSH_TIMEOUT at every read
     - Reads time out in the order they were sent. The flush run lowers
       FLUSH_TIMEOUT from 1,500 to 100 behind a lost read, and the next read
       completes 500 ns after its transfer without an error.
   * - Record at the bank output not cleared by a reset of clk_pcie
     - cr_data and the pw_* payload hold while their valid is low. The
       pcie reset run resets clk_pcie while records wait behind a low
       cr_ready.
   * - Unused-byte count wrong for tails of one and two bytes
     - The buffer_end run places such tails in the last four bytes of a
       64-byte block, through each of the four ingress entries.
   * - Configuration clock mux passes clk_cfg in the test modes
     - The capture run reads and writes registers on scan_clk and holds the
       AXI4-Lite port still while scan_clk stops with clk_cfg running.
   * - Capture controller of clk_rx gives no pulse
     - The capture run resets the clk_rx side with one capture. The
       test-mode bench counts each pulse against the end of the clk_rx
       sweep.

The capture run keeps scan_en low and so also runs on netlists. It passed on
5_place.v with the kit's models, from random and all-ones starts. The
test-mode bench shifts with scan_en high, which only the RTL does without
chains, so it stands in [[extra_bench]] for coverage and mutants only.

Survivors left
--------------

No test can catch these four, because none changes a port in any cycle.

* ``mark_eligible`` without ``link_stop``: markers can leave the command
  queues only while the follower drains after a reset of clk_rx. The
  orderer takes none (``mk_ready`` is low under ``link_stop``), and the
  link clear that always follows the drain empties the issuer's marker store.
  The command queues fetch nothing under ``link_stop``, so no pointer moves.
* ``count`` of the records counter never reset: the count restarts only while
  clk_cfg is in reset as well, and the clk_cfg side takes differences of the
  count and starts adding them eight cycles after its own reset. A count that
  keeps running gives the same differences.
* Output buffer of the write issuer not cleared by the link clear: in the
  netlist that the check mutates, one condition clears the count and both
  slot pointers together. At the clear the buffer is empty, so the count is
  zero anyway and the pointers keep their pair. The only change is which old
  beat pw_* shows while pw_valid is low, between the clear and the next
  write.
* Select of the reset synchronizer stuck in the functional mode: in the test
  modes the output becomes ``rst_n | stage[1]``, and ``stage`` is cleared
  asynchronously by the same pin, so the output equals the pin in every
  state.

Found on the way
----------------

A packet whose first segment is accepted at the clk_rx edge just before
rst_rx_n falls is counted in PACKETS but not in DROPPED, and it has no
record. The ingress counts a cut packet from ``in_packet``, which that segment
sets one cycle later, when the reset already holds it. The reset cases of the
bench assert the reset in mid-packet, so this is not yet in any run. It needs
a change in the ingress before a case can go in. Commit d9cf19d made that
change and added the cases.

Draw of commit 06db60e
----------------------

The sign-off run on the layout of commit 06db60e, with the RTL of commit
d9cf19d, passed the mutant check with 28 of 30 over all modules and 18 of 20
in control logic, by the main bench alone as well. Its survivors are the four
left above::

  note: survivor 5 (all): rtl/rbs_write_issuer.sv:397: u_link_follower.link_stop
    stuck at 0 in '!link_stop', in the logic of u_pcie_path.u_issuer.mark_eligible
  note: survivor 25 (all): rtl/rbs_reset_sync.sv:24: u_rx_reset.functional stuck at 1
  note: survivor 96 (control): rtl/rbs_event_count.sv:26: u_pcie_path.u_orderer.u_flush_errors.rst_n
    stuck at 1 in '!rst_n', in the logic of u_pcie_path.u_orderer.u_records.count
  note: survivor 106 (control): rtl/rbs_write_issuer.sv:214: u_link_follower.link_clear
    stuck at 0 in '!rst_n || link_clear', in the logic of u_pcie_path.u_issuer.flip_copy

The report names a net by one of its names, so ``u_flush_errors.rst_n`` is
the clk_pcie reset of every count in the orderer, and ``link_stop`` and
``link_clear`` are the follower's outputs that the issuer reads. The cell
that is changed sits in the logic named last. Each survivor was written by
hand into a copy of the RTL, and the twelve runs of the main bench were
repeated on the copy in Verilator (``make bench``) and in the simulator
(``make bench-poppy``). The RTL itself passes all twelve in both.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Copy of the RTL
     - Verilator
     - Simulator
   * - 5
     - ``!link_stop`` left out of ``mark_eligible`` for all eight GPUs, where
       the check changes one
     - 12 pass
     - 12 pass
   * - 25
     - ``functional`` tied high in ``u_rx_reset`` alone
     - 12 pass
     - 12 pass
   * - 96
     - ``count`` and ``gray`` of ``u_records`` never restart
     - 12 pass
     - 11 fail on unknown bits in RECORDS, capture passes
   * - 106
     - ``out_count``, ``out_full``, ``out_shown_q``, ``head_copy``,
       ``flip_copy`` and ``out_shown_eop`` cleared by ``rst_n`` alone
     - 12 pass
     - 12 pass

Survivor 5 lets a marker leave the head of a command queue while the
follower drains after a reset of clk_rx. The queues load no new head under
``link_stop`` and the orderer holds ``mk_ready`` low under it, so the marker
gets no further than the issuer's marker store and ``mk_valid``, and the link
clear that always ends the drain empties both. A marker is taken as soon as
it shows while the store has room, so one waits at a head when the drain
starts only if it arrived in the last few cycles. A copy of the mutant that
reports such takes found none in the reset_rx run, with EPOCH_TIME written to
1, 2, 3, 5 and 8 at its start and seeds 1 to 3.

Survivor 25 changes the select of the clk_rx reset synchronizer in the test
modes only. Its output becomes ``rst_n | stage[1]`` in place of ``rst_n``,
and ``stage`` is cleared asynchronously by the same pin, so the two are equal
in every state. The select is a kit cell, which the check's proof cuts out,
so the mutant cannot be shown equivalent and stays a survivor whenever it
is drawn.

Survivor 96 stops the restart of the records count on the clk_pcie side. The
restart happens only while clk_cfg is in reset too, and the clk_cfg side takes
the difference of the Gray count in every cycle and adds differences from
eight clk_cfg cycles after its reset, so a 6-bit count that keeps running
gives the same totals. Failed flush reads counted before a reset of clk_pcie
and clk_cfg together, with FLUSH_ERRORS read after it, were tried in the
reset_pcie run on this copy and on one in which none of the orderer's four
counts restarts. Both pass in Verilator and read what the RTL reads
(FLUSH_ERRORS 3 and RECORDS 381 before the reset, 0 and 47 after it). In the
simulator the count has no reset at all, so it is unknown from time zero and
every read of RECORDS returns unknown bits, which also fails
``make bench-xcheck``. That is a four-state effect only. From any known start
the differences are the same, and the check runs in Verilator.

Survivor 106 changes the one condition that clears six registers of the
issuer's output buffer, of which the report names the first. The link clear
comes only after the issuer is idle, so the buffer is empty and all six hold
their cleared values already, except the slot pointer in ``head_copy`` and
``flip_copy``. With the mutant the pointer keeps its slot, and pw_data,
pw_be, pw_hdr, pw_sop and pw_eop show the other slot's old beat while
pw_valid is low, until the next write has filled both slots. Every beat shown
with pw_valid high is the same. The pointer stood on slot 1 at three of the
five link clears of the reset_rx run. The bench holds these outputs while
pw_valid is low and allows one change at each reset of clk_rx, and the mutant
makes none. A case that fails on it would have to require the change, that
is, name the old beat that the port shows after a reset, which the interface
specification leaves free.

No case was added, since none of the four changes a port in a cycle that the
interface specification defines. The mutant check run again on the working
tree, in 357 s on four threads, drew the same mutants and kept the same
survivors, and the bench check passed its twelve runs in 11.3 s of
simulation.

.. list-table::
   :header-rows: 1

   * - Draw
     - Sign-off run, layout of 06db60e
     - Run again on the working tree
   * - All, default draw
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - Control, default draw
     - 18 of 20 (90.0%)
     - 18 of 20 (90.0%)

Survivor 5 was tried for all eight GPUs together rather than for the one
that the check changes. Random start values were not tried in Verilator,
because the assertion ``gray_one_bit`` of the event counts fails at 1 ns
from them on the RTL as well.

With EPOCH_TIME written to 3 at the start of the reset_rx run, seed 1 fails
on the RTL in both simulators. With 2 and seed 1 it fails in Verilator and
passes in the simulator. A record released after the first reset of clk_rx
carries flush_error, and FLUSH_TIMEOUTS reads 1, though no flush read failed
or timed out. Epoch entry 0 had a read out with tag 0x200 at the reset. The
link clear moved the entry to generation 0, and it was released without a
read 120 ns later, which moved it back to generation 1. Its next marker, 250
ns after the reset, found tag 0x200 still out of use and failed at once. The
interface specification does not say what a marker does whose tag is still
out of use after a reset of clk_rx, and the model expects such a failure
only behind a time-out. In the simulator, EPOCH_TIME of 1, 2, 5 and 8 passes
with seeds 1 to 3, and 3 passes with seeds 2 and 3. No run of the sign-off
bench reaches the case. It stands as a listed miss in ``make
bench-known-misses`` (reset_rx with ``+seed=1 +epoch=3``, which fails with
the lines below) and in ``signoff/pending``, until the specification or the
RTL decides it::

  BENCH FAIL at 5669.330 ns: record of queue 0, sequence 3, has flush_error, but no flush read since its packet started failed
  BENCH FAIL at 12600.058 ns: counter FLUSH_TIMEOUTS reads 1, expected 0

Seed 2 draw of commit b9dd477
-----------------------------

The mutant check was run on the working tree of commit b9dd477 with
``--seed 2``, and with the default draw (the same command without
``--seed``) for comparison::

  signoff run signoff/elbaite_rbs.toml --only mutants --seed 2 -j 4

The seed 2 draw left six survivors. Five are the ones that the seed 2 draw
had left before, in the staging buffer, the record FIFO, the staging writer
and the descriptor cache. The sixth came with the generation rule of commit
70ccd9d::

  note: survivor 2 (all): rtl/rbs_completion_orderer.sv:377: u_pcie_path.u_orderer.other_busy[8]
    stuck at 0 in '!other_busy[e]', in the logic of u_pcie_path.u_orderer.gen
  note: survivor 5 (all): rtl/rbs_staging_buffer.sv:90: u_pcie_path.u_staging.line_hit[18]
    stuck at 1 in 'line_hit[(i + 125) % 128] && release_count > 3'd3', in the logic of u_pcie_path.u_staging.release_set
  note: survivor 20 (all): rtl/rbs_sync_cell.sv:11: u_pcie_path.u_record_fifo.u_rd_gray_sync.q[2]
    inverted (Yosys's $dff, pin Q, bit 2 of 4)
  note: survivor 91 (control): rtl/rbs_staging_writer.sv:205: u_rx_path.u_splitter.u_writer.data_now
    stuck at 1 as the condition of 'if (data_now) begin', in the logic of u_rx_path.u_splitter.u_writer.residue_start
  note: survivor 94 (control): rtl/rbs_staging_writer.sv:290: '!link_up' stuck at 0, in the logic of
    u_rx_path.u_splitter.u_writer.cq_push
  note: survivor 97 (control): rtl/rbs_descriptor_cache.sv:177: u_rx_path.u_descriptor_cache.state_rst_n
    stuck at 1 in 'head[q] <= '0', in the logic of u_rx_path.u_descriptor_cache.head

Two of them change what the ports show, and the bench now catches each with
a new case. The other four change nothing that the bench can hold the block
to in two states, and the four-state reset check catches one of them.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 2
     - Epoch entry 8 takes the other generation at a release even while a
       read of that generation is still out
     - Caught by the reset_rx run
   * - 5
     - Staging line 21 is marked released by every release of four or five
       lines
     - Caught by the paused_gpu run
   * - 20
     - The write side of the record FIFO sees bit 2 of the read pointer
       inverted
     - Full is never reached, the rest moves rx_seg_tready by cycles that
       the specification leaves free
   * - 91
     - ``residue_start`` loads in every cycle, not only with data
     - Equivalent
   * - 94
     - ``cq_push`` is not cleared while ``link_up`` is low
     - Equivalent
   * - 97
     - The head slots of the descriptor cache have no reset
     - Equivalent in two states, caught by ``make bench-xcheck``

Survivor 2 lets entry 8 flip its generation at a release while a read of the
other generation is out, which is the fault that commit 70ccd9d mended. The
reset_rx run had reached that fault for entry 0 alone. The run now ends with
a case that resets clk_rx once so that the refill gives queues 64 to 127
buffers on GPU 2 only, then holds every flush completion until no read has
gone out for 200 ns, which leaves all 16 entries waiting on a read. It resets
clk_rx again and releases the held completions only after 34 more reads have
gone out, so that every entry has been released and used again before its
old read returns. FLUSH_TIMEOUT is doubled for the case, since the held reads
stay out for up to 4 us. On the RTL every marker after the reset finds its
tag free. With the mutant, entry 8 goes back to the generation of its held
read at its first release, and its next marker fails at once::

  BENCH FAIL at 27115.330 ns: record of queue 124, sequence 5, has flush_error, but no flush read since its packet started failed

Survivor 5 sets the release mark of line 21 on every release of four or five
lines, wherever they lie. The tail then passes line 21 while its write still
waits, and once the lines behind it are released, the writer can use line 21
again before its write has left. The paused_gpu run now starts with a case for
this. The staging ring is empty at line 0 when the run starts. Lines 0 to 20
go to GPU 1 in writes of four lines and one, line 21 holds a write of one line
to GPU 6, which is paused for 2 us, and 40 writes of four lines to GPU 1
follow. On the RTL the tail waits at line 21, the port stops for 2,207 cycles
once 127 lines are in use behind it, and every byte arrives. With the mutant
the port does not stop and line 21 is written over::

  BENCH FAIL at 2561.330 ns: byte at 0x700007ab000 on GPU 6 is 0xae, packet byte 0 of queue 8 is 0xe6

Survivor 20 makes the write side of the record FIFO take the FIFO as full
when its next pointer equals 15 minus the read pointer, where the RTL compares
it with the read pointer plus 8. The true full is never reached. A cycle
without issue follows every packet end, so at most one record enters every
two clk_rx cycles (0.6 per ns), and the orderer takes a record in every
clk_pcie cycle in which one is shown. A probe on the RTL saw at most two
records in the FIFO in the twelve runs and in two trial bursts of 200 and 600
back-to-back one-segment packets, which are not kept in the bench. What is
left is a false full at odd fill levels (with one record in flight, when the
read pointer is 7 or 15), which holds wr_ready low until the read pointer
moves. The record waits in the two entries of the record builder, and at
most a packet end is rewound, which moves rx_seg_tready by a few cycles. The
interface specification does not fix those cycles, and the workload run
reads 431.1 Gb/s with and without the mutant.

Survivor 91 loads ``residue_start`` in every cycle. In a cycle without data
it loads ``pass_spill ? 0 : line_start``, and ``line_start`` is
``residue_start`` itself while ``residue_valid`` is high. A spill comes only
with a pass that writes data, except in the cycle after the link goes down,
when ``residue_valid`` has just been cleared. While ``residue_valid`` is low
the value is read only by a flush, which then writes no line, and the next
data cycle loads it again. A copy of the RTL that reports a spill without data
ran the twelve runs. It came three times, all in the reset_pcie run and all
with ``residue_valid`` low.

Survivor 94 lets ``cq_push`` take the writer's pushes of the first cycle in
which ``link_up`` is low. The clk_rx side's ``link_up`` falls only when the
link leader sees the follower go down, and the leader raises ``link_clear``
at the next edge. A push loaded then reaches the command queues in the cycle
in which ``link_clear`` clears their write pointers, and the clear takes
precedence. The word that it writes lies past the cleared pointer and is
written again before it can be read. In the same copy of the RTL no run had a
push in that cycle.

Survivor 97 takes the reset off the head slot of each queue in the descriptor
cache. The descriptors of a queue are stored and read at slots counted from
its head, and ``filled`` and ``unasked`` still reset, so after a reset any
head works as zero does. The mutant check runs in two states, where the head
starts from a random value. In four states the head is unknown from time
zero. A copy of the RTL with the head reset removed fails the four-state reset
check (``make bench-xcheck``), which is not part of the mutant check::

  BENCH FAIL at 204.185 ns: clk_rx control output unknown after reset

The default draw keeps the four survivors recorded above for the layout of
commit 06db60e (survivor 25 is now numbered 24). Both draws, before and after
the new cases:

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit b9dd477
     - With the new cases
   * - All, default draw
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - Control, default draw
     - 18 of 20 (90.0%)
     - 18 of 20 (90.0%)
   * - All, seed 2
     - 27 of 30 (90.0%)
     - 29 of 30 (96.7%)
   * - Control, seed 2
     - 17 of 20 (85.0%)
     - 17 of 20 (85.0%)

The main bench alone gives the same figures in the default draw. In the seed
2 draw it catches 26 of 30 over all modules before and 28 of 30 after, and 16
of 20 in control logic both times. Each check took about 10 minutes on four
threads. With the new cases the sign-off bench check passes its twelve runs in
21.7 s of simulation, of which the reset_rx run takes 3.0 s and the
paused_gpu run 1.4 s. Both of these runs also pass in the simulator
(``make bench-poppy``). The other ten runs were not repeated there, since the
cases do not touch them.

Draw after the macro clock gates
--------------------------------

With the RTL of commit d488533, whose memory wrappers gate the macros'
clocks, sign-off's default draw (``signoff run --only
lock,design,bench,coverage,mutants -j 3`` on the working tree of ac456c4,
which has the same RTL) catches 27 of 30 over all modules and 18 of 20 in
control logic, and so does the record run of 7e90d1f, which numbers the
draw one higher from the new mutant on. Survivors 5, 25 (26 there), 96 and
106 are those above. The new one is survivor 20 (21 there), which holds the enable of the read clock gate of command queue
2 at 1 (``rtl/rbs_clock_gate.sv`` line 8, pin ENA). The macro is then
clocked on every edge, but its read enable still decides whether it reads,
so no port changes in any cycle and only the macro's clock power grows. The
check's proof of equivalence leaves clock gates aside and did not settle it.
No bench can see it at the ports, and the benches are locked while the power
and area recovery is under way, so it stays a survivor. The power check
measures what such a fault would cost.

A unit bench of the memory wrappers now catches it
(``scripts/memory_gates_sim.sh``, ``tests/units/tb_memory_gates.sv``, run in
CI). It drives all four wrappers from one clock with random accesses, about a
third and then 3% of the cycles on each port, and counts the rising edges at
every macro clock pin against the edges whose port enable was high (every
edge with test_enable high, and every edge at the ungated queue-state read
clock), comparing each read with a reference memory. On the RTL it passes
(4,149 reads; the command queue's read clock rose 1,020 times for 1,020
enabled edges). With ``--mutant`` it runs on a copy of the command queue
wrapper whose read gate has its enable tied to 1, the survivor above, and
fails::

    ERROR test_enable low: command queue rclk rose 6258 times, the enables asked for 1020
    ERROR test_enable high: command queue rclk rose 6560 times, the enables asked for 1322
    FAIL: 2 misses over 4149 reads and 8 clock pins

Sign-off's mutant check runs the locked sign-off bench, which sees only the
ports, so its draw still counts this mutant as a survivor (27 of 30, 18 of
20).
