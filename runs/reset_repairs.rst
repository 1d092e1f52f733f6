Reset repairs
=============

Six defects of the head at 1d55266 against the statement of work, the
interface specification and the design specification, mended together and
laid out once. Each RTL change has its row in the specification's table of
RTL changes after the freeze. Each test below fails on 1d55266 (its RTL with
the new test) and passes on the mended RTL, in the testbench runner
(``make bench`` or the unit bench scripts) unless a line says otherwise.

Defects, causes and tests
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - Defect
     - Cause and mend
     - Test
     - On 1d55266
   * - Ready and valid outputs high at the first edge after a reset's
       assertion
     - The outputs were registers with a synchronous reset. Each is now
       masked with its domain's synchronized reset, which falls at the
       assertion; the north pass-through stage lost its reset for the mask
       of rdc_n_data (88ca0fb). In the test modes the pin reaches the
       masked outputs through the select cell, and those paths take the
       clk_cfg period (310e913).
     - Bench run ``reset_edge``: each reset falls a quarter period after an
       edge with a transfer offered, four tries a domain
     - ``BENCH FAIL at 1053.121 ns: clk_rx port offers a transfer after
       rst_rx_n fell``; all 16 checks fail with the error limit raised
   * - The block stops for good after fl_req_ready is low for 250 ns
     - A stored epoch marker's due state was recomputed from a 4-bit count
       of writes done, which wrapped while the marker waited behind
       fl_req_ready. The due bit now stays set once set (08d4c83). Every
       other comparison of wrapping counts behind a port was read and is
       bounded by credits, free space or saturation.
     - Bench run ``flush_stall``
     - ``BENCH FAIL at 12376.814 ns: 1 packets never sent`` (121 records
       never released with the error limit raised); seeds 1 to 4 fail and
       5 to 7 pass
   * - A control write after a reset of clk_cfg alone first publishes the
       reset values
     - The handshake started at the write's edge, before the register held
       the written value. It now starts from the dirty flag a cycle later
       (915a9a6), for both copies.
     - Bench run ``reset_cfg_copy``; the configuration unit bench checks
       the value each handshake carries
     - ``round 0: write of queue 41 ... has 239 bytes across a 128-byte
       boundary``; unit bench: ``clk_pcie handshake 0 after the rewrite
       carries 0x1000``
   * - Crossing pointers of the clk_pcie side jump at its reset
     - The read pointers, staging tail and released counts were cleared by
       rst_pcie_n while clk_rx still read them. They now move only at the
       link clear, which the follower starts after it has seen the leader
       stop (8633dbc).
     - Unit bench ``crossings`` (``scripts/units_sim.sh``): 24 resets of
       clk_pcie alone and 6 of clk_rx under random traffic, each Gray
       pointer at most one step a cycle while its reader's link is up
     - ``staging tail moved from 0061 to 0000 in one cycle while its
       reader's link is up``, 307 errors in 2,152,799 checks
   * - scan_en timed in no mode
     - The capture mode now times scan_en against an input budget of 5.0 to
       7.5 ns after the scan_clk edge, with the controllers' scan gates held
       off and the fast domains' pins bounded by the capture edge (1f7e7ab).
     - Rule ``scan_en_clear_of_edge`` of the exception checks, and its
       planted violation in ``make exception-checks-test``
     - no rule; the plant passes the bench
   * - Starting utilization checked against the flow's 52.5%
     - Both layout checks compare with 52% within half a point, and the
       core is sized at 52% with a 1 um margin, which keeps the die under
       33,800 um2 (e6d98e0).
     - ``make check-floorplan`` and ``make check-layout``, with their
       planted faults
     - the held outline of 1d55266 fills 52.8%, a miss

The bench model left out the queue of a packet that a link drop discards
unplaced only by chance. With the pointers held, seed 1 of ``reset_pcie``
reached such a packet (202 bytes of queue 50 waiting at the offset stage
for an epoch credit), and the model expected the queue's next write 202
bytes further on. The model now lets any of the last four segments taken
before rst_pcie_n be lost unplaced, takes the choice from the queue's next
write and holds the queue to it (de93922). A fault that moved that write
64 bytes back, or the queue's second packet 64 bytes on, fails the run; one
that moves the first write one segment on passes, since the specification
allows it.

Layout
------

``make gds`` and ``make views`` in a working copy of the merged head, fast
grade, eight threads; 8b67c02 carries its views and pictures. A first
layout of the same RTL (c82cdae) held the scan gates off in capture by a
pattern that also matched the clk_cfg mux's scan gate, which left the
clk_cfg domain without a clock in capture. Its record run was stopped when
sign-off's crossing check found none of the four clk_cfg crossings of its
list (22 of 26 items), and the constraint names the two controllers' gates
since ce7f520.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record runs of b93b4d8
     - This layout
   * - Synthesized cells
     - 52,329
     - 52,706
   * - Cells besides fill, taps and macros
     - 63,441
     - 62,364
   * - Die
     - 232.042 x 145.21 um (33,695 um2)
     - 231.554 x 144.830 um (33,536 um2)
   * - Starting utilization, placed
     - 52.8%, 60.1%
     - 51.9%, 57.7%
   * - Global route overflow at the end of global routing
     - 0
     - 2 tracks on 2 gcell edges (71 and 18 in the passes before)
   * - Router DRC after the ECO and at the end
     - 0, 0
     - 0, 0
   * - Setup and hold at the fast grade
     - +36.1 ps, +2.2 ps (sign-off)
     - +25.5 ps at SS, +2.3 ps at FF (the router's timer)
   * - Hold delay cells (``make hold-classes``)
     - 2,425
     - 1,789: 1,548 ahead of registers, 215 ahead of macro inputs, 20 on
       scan links, 5 on scan ports, 1 ahead of an output

The placed netlist is equal to the RTL (``make equiv``, exit 0).

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 6"`` on 7a50f90 in the working
copy whose build had made that commit's layout and views, 09:11 to 10:39,
with a CI trial of the same commit beside it. Both configurations end in
SIGNOFF PASS, 29 checks each (frozen, antenna, levels, faults and record
not applicable), rebuilt 9 of 9:

.. code-block:: text

   SIGNOFF PASS elbaite_rbs: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS elbaite_rbs_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade
     - Fast grade
   * - Setup at SS (func, capture; shift)
     - +113.7 ps; +143.2 ps
     - +53.3 ps; +108.6 ps
   * - Hold at FF, every mode
     - +2.3 ps
     - +2.3 ps
   * - rx_gbps, first_beat_ns
     - 498.0, 16.53
     - 461.7, 16.81
   * - Power on the workload (estimate)
     - 192.1 mW
     - 192.1 mW
   * - Static drop, worst rail
     - 1.13%
     - 1.15%
   * - Mutants, all and control (by the design's own bench alone, which
       binds at a release)
     - 27 of 30 (26), 18 of 20 (18)
     - 27 of 30 (26), 18 of 20 (18)
   * - Coverage, lines and branches
     - 99.5%, 99.3%
     - 99.5%, 99.3%

The survivors are those traced in run record ``mutant_survivors``, and the
draw of all modules sits at its bar of 26 by the design's own bench alone. The own checks of ``make checks``: scan shift
through 20 chains of 14,897 flops (longest 780), the chain check, the reset
X-check (13 control outputs), clock trees at SS, TT and FF (clk_rx
285/41/13, clk_pcie 272/39/8, clk_cfg 276/20/1 ps at SS), layout targets
(1.599:1, 51.9% at the start and 58.8% placed, SLVT 6.1% of 62,364 cells),
input registers and the views check's fault test pass. The abstract check
fails at both grades on one port:

.. code-block:: text

   abstract_check miss: slow rx_seg_tdata[360] setup: +2.03 ps
   abstract_check miss: slow rx_seg_tdata[360] hold: -2.18 ps
   abstract_check miss: fast rx_seg_tdata[360] setup: +2.19 ps
   abstract_check miss: fast rx_seg_tdata[360] hold: -2.40 ps
   abstract_check: FAIL, 4 misses

The models give less setup slack than the flat block there and more hold
slack, which is the unsafe side. Its fault test fails too, since it passes
only when the planted fault is the one miss. The flat hold path on sign-off's
FF parasitics shows the cause:

.. code-block:: text

   Fanout     Cap    Slew   Delay    Time   Description
        1    7.38   24.34   11.83  163.75 v rx_seg_tdata[360] (in)
        2    7.34   24.12   25.13  188.87 v rebuffer867/Y (BUFx2_ASAP7_75t_R)
        1    0.62    8.40   21.40  210.27 v hold12382/Y (HB1xp67_ASAP7_75t_R)

The pin drives 7.38 fF of wire to rebuffer867, where its neighbour
rx_seg_tdata[361] drives 0.63 fF to its port buffer. rebuffer867 is already
in the placed netlist: the timing-driven placement buffered the port net,
and the following step, which gives every data port a buffer of its own,
took that buffer for the port's. Eight data ports of the final netlist are
driven straight into such a buffer; this one is the only one over the
tolerance. The mend belongs in the placement script and needs a new
layout; the miss stands in ``signoff/pending`` until then.

scan_en in the capture mode, on sign-off's SS parasitics and constraints of
that run: the slowest path reaches a clk_rx scan flip-flop's SE pin
1.11 ns after the pin, and the window of 2.5 ns before the capture edge
holds it with 1.00 ns to spare; clk_cfg's scan enable pins keep 1.36 ns.

A first record run, of 1e30290, was stopped when its crossing check failed
(above); a second, of 8b67c02, when its drop check found two supply points
on no strap, since the committed points came from the 2 um margin's grid.
7a50f90 takes them from the new grid, and CI now regenerates them and
fails on a difference.

The CI trial (``bash .ci/run`` in a clean clone of 7a50f90, HOME empty)
ended with exit 0 after 1,768 s.

Not checked or weak
-------------------

* Sign-off's bench takes twelve runs at most and holds twelve, so
  ``reset_edge``, ``flush_stall`` and ``reset_cfg_copy`` run in ``make
  bench`` only, which CI now runs; sign-off's coverage, mutants and
  gate-level runs do not see them.
* ``flush_stall`` shows the deadlock with seeds 1 to 4 of 1d55266 and not
  with 5 to 7; the bench runs seed 1.
* FLUSH_TIMEOUT's wrong first handshake is shown by the configuration unit
  bench only; no top-level run made a flush read time out inside the 16 ns
  window.
* The push_only_with_room failure that random traffic with resets of
  clk_pcie showed about once in sixteen runs was not reproduced at the top
  level; the crossing unit bench fails on every reset of 1d55266 through
  the pointer check.
* The mask of rdc_n_data replaced the north stage's reset gates, but
  synthesis gave 604 more cells for it than for the head with the same
  flow; the other mends brought the synthesized count back to 52,728.
* The time from a configuration write's response to the clk_rx copy, four
  clk_rx cycles, is read from the RTL (a monitor measured two before the
  handshake moved a clk_cfg cycle later); it was not measured again.
