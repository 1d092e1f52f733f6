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
