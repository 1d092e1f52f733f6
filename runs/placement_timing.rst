Timing closure at placement
===========================

The placed design of commit 8104787 met its clocks with ideal clocks, but
with less than the 5% of each period that the clock tree and routing are
expected to take: clk_rx had +25.4 ps against 42 ps and clk_pcie +49.1 ps
against 50 ps. The RTL was reworked until both clocks kept that margin with
some to spare. Every step was run with ``make BUILD=build/timing place`` on 8
threads, at the slow corner with 5% OCV, scan flip-flops, clock gates and the
setup uncertainties, and none changed the flow, its settings or the
constraints. The last placement is of commit c0c93e0.

Cause
-----

Three kinds of path set the slack. The command queues' macros sit between the
staging buffer and the issuer, so their 240 ps read (10% derate included)
reached the issuer's choice, the line count and the marker logic over long
wires::

  u_pcie_path.g_queue[5].u_queue.u_ram.u_macro/rdata_out[63] 239.8  239.8
  u_pcie_path.u_issuer.g_held[1].info[5]$_DFF_P_/D           878.6  slack 49.1

On clk_rx the offset loop, which must close in one cycle, carried work that
does not belong to it: the Gray decode of the record and epoch credits, the
8-bit compare of the block with the buffer end, an eight-way select of the
room check on the buffer's GPU, and the select trees of the queue word's
bypass. Finally, carry chains and wide selects with a late input (a 42-bit
line increment, counters and free counts that added a push from afar, a
128-way slot lookup behind the issue pointer) came out long once placed.

The placed slack of a path moved by up to 190 ps from one placement to the
next, even where its logic was unchanged (the segment's fill count came out
at +117.9 ps in one placement and -70.0 ps in the next). Synthesis maps
about 90% of the cells to RVT (SLVT is 3.3% of cells against the 28%
allowed), and the placement stage repairs slew and capacitance but not
timing, so a path that placement stretches keeps its slow cells. Each step
below was therefore judged by the depth it took out of the path as well as
by the figure of its own placement.

Fix
---

The command queue now keeps its head in a register and reads the macro ahead
at the next word in every cycle until that word is taken. A word counts as
there once its write pointer has passed both synchronizer stages, so it was
written at least one clk_pcie period before the read that shows it, and the
head register costs no cycle (first_beat_ns stays 16.53). It also holds the
write's span, so the issuer only selects the line count. The issuer reads a
write's queue and last bit from staging when the write starts, finds its
round-robin grants with a chain of ors, and registers each stored marker's
due check.

On clk_rx the released credits are decoded into registers, and the epoch and
record room is registered ahead from them and from the opens and starts of
the cycle. The queue word carries the GPU as a mask and whether the
offset is in the last block, formed from the write-back registers, and its
source is chosen a cycle ahead in four one-hot copies. The carry out of the
low offset bits is a compare with the bytes that fill the block, which each
ingress entry keeps. The remaining paths were shortened where a late input
entered arithmetic: the late signal now selects among values formed from
registers, or the value is registered a stage earlier.

Two changes move behaviour by a cycle or an entry. The released credit
counts are seen up to three cycles later than before, and a command queue's
free count misses a push for one more cycle, so the staging writer keeps a
reserve of 7 entries instead of 6.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 8104787
     - c0c93e0
   * - clk_rx worst slack
     - +25.4 ps
     - +64.9 ps
   * - clk_pcie worst slack
     - +49.1 ps
     - +93.3 ps
   * - Placed cells (taps aside)
     - 52,490
     - 54,735
   * - Registers
     - 13,777
     - 14,687
   * - Cell area, macros included
     - 17,908 um2
     - 18,430 um2
   * - Bench
     - 17 of 17
     - 18 of 18
   * - rx_gbps
     - 441.8
     - 431.1
   * - first_beat_ns
     - 16.53
     - 16.53

The worst endpoints of each clock in the last placement::

  u_rx_path.u_splitter.u_offset.pass_end[4]/D          slack  64.9
  u_rx_path.u_descriptor_cache.slot_filled[2]/D        slack  65.9
  u_rx_path.u_ingress.entry_fill[3][4]/D               slack  70.4
  u_rx_path.u_ingress.issue_ptr[0]/D                   slack  72.7
  u_pcie_path.u_orderer.after_last[15]/D               slack  93.3
  u_pcie_path.u_record_fifo.rd_valid/D                 slack  95.9
  u_pcie_path.u_orderer.complete_q/D                   slack 104.0
  pw_valid (output)                                    slack 111.6

The crossings keep 215.9 ps within their bounds, clk_cfg 450.8 ps and the
resets 702.5 ps. The 910 added registers are mostly the command queues' head
registers (584) and the select copies. The bench has gained a run since
8104787.

The bench, the clk_rx, clk_pcie, link and configuration unit benches, the
floorplan check, equivalence of the placed netlist against the RTL and the
early sign-off all passed on the last commit.

Failed and not checked
----------------------

One intermediate netlist stopped the placement stage at its power-grid check:
the floorplan for 7,845 um2 of cells left a row segment between macros cut
off from VDD::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 12 cell and 0 block pins.
    The largest: (141.858, 53.460) - (142.776, 54.540) um
  [ERROR PSM-0069] Check connectivity failed on VDD.

The committed RTL does not lead to that floorplan, but a later change of
the cell area can. Not checked here: the structure, crossings and gate-level
checks of sign-off on this layout, hold, the fast corner, and slack after
the clock tree and routing.
