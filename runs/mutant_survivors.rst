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
a change in the ingress before a case can go in.

The seed 2 draw keeps five survivors in the staging buffer, the record FIFO's
read pointer synchronizer, the staging writer and the descriptor cache's
reset, which were not looked into.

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
