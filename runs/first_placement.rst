First synthesis and placement
=============================

The first full synthesis of the top at ``EPOCH_ENTRIES`` = 32 and its first
placement, run with ``make place``, ``make check-floorplan``, ``make equiv``
and ``make early`` from commit 23b9d8e on the RTL of 5b1a9a5 and later. The
whole flow to the placed DEF took 30 s on 8 threads.

Cell count
----------

Synthesis at the slow corner gave 51,659 standard cells and 22 macros, with
14,593 registers, of which 14,575 became scan flip-flops after the floorplan.
The other 18 are the clock controllers' own registers and the reset
synchronizers. Placement added 5,804 cells, almost all buffers of repair and
timing-driven placement, so the design now holds 57,463 placed cells before
the clock tree and hold repair, against the planned 50,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Standard cells (taps aside)
     - 51,659
     - 57,463
   * - Registers
     - 14,593
     - 14,593
   * - Cell area, macros included
     - 16,718 um2
     - 18,608 um2
   * - Utilization of the core
     - 51.9 %
     - 57.2 %
   * - SLVT share of the cells
     - 4.1 %
     - 7.4 %
   * - Worst setup slack, clk_rx
     - -13 ps (estimate)
     - +31.9 ps
   * - Worst setup slack, clk_pcie
     - -46 ps (estimate)
     - +36.5 ps

The core is 229.2 x 141.8 um and the die 233.2 x 145.8 um (1.6:1). 8,655 tap
and end cells stand in the rows cut around the macros.

Placed timing
-------------

Timing after placement is at SS with ideal clocks, 5% derates on cells and
nets, 10% on the macros and the setup uncertainties of the limits. Every
path meets, but the two fast clocks have less margin than the 5% of the
period (42 ps on clk_rx, 50 ps on clk_pcie) that the clock tree and routing
will take.

On clk_rx the worst path runs from the synchronized record credit pointer
through its Gray decode and the free-slot compare into the ingress issue
decision (24 levels, already on SLVT)::

  u_rx_path.u_splitter.u_epoch.u_records_sync.q[6]/QN         84.3
  ... six XOR2 of the Gray decode, two full adders            473.3
  ... OR3, AO21, AND2, OR4, OA33                              735.1
  u_rx_path.u_ingress.entry_skip[2][0]/D   required 767.0   slack 31.9

The twelve ``entry_skip`` bits all sit within 2 ps of this path. A register
on the decoded credit count, or a registered "record slot free" flag a cycle
late, which is conservative, removes the decode from the cycle.

On clk_pcie the worst path starts at a command-queue macro, whose read takes
240 ps with its derate, and runs through the command decode, an eight-way
select with a fan-out of 16 and the line-count arithmetic into the issuer's
held command::

  u_pcie_path.g_queue[2].u_queue.u_ram.u_macro/rdata_out[63] 239.8
  ... decode, BUFx2 fan-out tree                             486.4
  ... AO32, OR3, NOR2, NAND2 (fan-out 8), AND4, AND5          902.2
  u_pcie_path.u_issuer.g_held[0].info[7]/D   required 938.7  slack 36.5

A register on the queue's read data, or the line count worked out on the
clk_rx side and stored in the command entry, takes the arithmetic off the
macro's output. The clk_cfg domain has 406 ps of slack, the crossings 208 ps
within their bounds, and the resets 676 ps. No slew, capacitance or fan-out
limit is broken.

Congestion
----------

A global route of the placed design, which is not kept, leaves no overflow.
Usage is 21% over M2 to M7, highest on M6 (32%) and M4 (26%), where the
512-bit buses run east to west::

  Total          5620611       1199033           21.33%             0 /  0 /  0
  Tightest area (158.5, 86.8) (160.8, 89.1) um: 120% of what detailed
  routing can fill; 6.7% of the die is above 100%.

The tightest spot lies between the two rows of command queues, where the
staging read data meets the issuer.

Scan
----

With 14,575 scan flip-flops and the 16 scan ports of the interface, the
chains cannot stay at 800 flops: the clk_rx domain holds 8,617 of them in 9
chains of 958, clk_pcie 5,460 in 6 chains of 910 and clk_cfg 498 in one
chain. The flow now allows 1,000 flops a chain. No chain crosses a clock
tree, so no lockup latch was needed, and none ends on a synchronizer's first
stage.

Checks
------

The floorplan check passed (outline 1.597:1, utilization 51.9% synthesized,
57.2% placed), and its test mode caught its three planted faults.
Equivalence of the placed netlist against the RTL passed with ``scan_en``
held low (22 macros compared at their pins). The early sign-off passed lock,
taps, exceptions (36, all matching paths) and ``constrained``, and failed
``sdc``, because the configuration gives no driver, load or budget for the
clocks and ports that the constraints time outside the modes of the locked
limits.

Not checked here: hold, which needs the clock tree; timing at the fast
corner; and the power grid's static drop.
