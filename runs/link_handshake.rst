Link handshake
==============

After resets of clk_pcie and clk_cfg together, the clk_rx side of the link
could take the follower's answer to a leader_up edge that it had already
withdrawn, raise rx_seg_tready and then cut a packet that began after it.
This record covers the test, the mend, the two layouts built for it and
their sign-off runs. All runs are on one machine with 15 cores; the flow
runs eight router threads.

Defect, cause and test
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - Defect
     - Cause and mend
     - Test
     - On 00460f6
   * - A packet accepted on rx_seg after every reset is released is cut,
       and its later segments are lost
     - ``rbs_link_leader`` raised leader_up at the end of its clear
       whatever follower_up showed, and took a follower_up that it already
       saw as the answer. After a time-out had withdrawn leader_up, the
       follower, whose synchronizer still showed leader_up high, came up
       on it as its configuration copy was loaded. The leader now returns
       to wait for follower_up low whenever it sees follower_up high in its
       clear, and clears for eight cycles afresh (7391480).
     - Link unit bench (``scripts/units_sim.sh link``): eight trials with
       the follower's ready held low over a reset of clk_pcie, one to three
       leader time-outs, and ready raised 0 to 875 ps after leader_up
       falls; a new check fails when the clk_rx link_up falls with no reset
       since it rose
     - Event simulator: ``FAIL: link reset, 20 errors in 1319 checks``, 14
       of them ``link_up of clk_rx falls with no reset since it rose``,
       and raise_after_clear fired; verilator stopped on
       raise_after_clear at 1,637 ns

On 7391480 ``scripts/units_sim.sh`` passes all three unit benches in both
simulators (link: 54 sessions, 1,387 checks in the event simulator), and
``make bench`` passes every run.

The follower's up level lasts at least ten clk_pcie cycles once it has come
up on a withdrawn edge (it sees leader_up low, drains and clears for eight
cycles), and the leader's clear lasts eight clk_rx cycles. At every rated
clock of both grades (clk_pcie 1.0 GHz, clk_rx 1.2 or 1.3 GHz) the leader's
synchronizer therefore sees that level within the clear or before it, and
the clear starts again only after follower_up has been seen low. This is
an argument from the RTL, not a proof; the unit bench runs clk_rx at
832 ps and clk_pcie at 1,000 ps.

Layout 1: the flow as it stood, on 7391480
------------------------------------------

``make gds && make views`` from an empty build took 24 minutes. The
synthesized netlist holds 52,632 cells against 52,706 at release 1.3, and
the die is 231.500 x 144.830 um (33,528 um2), since the floorplan sizes
the core from the netlist's area.

Sign-off ``--only placement,routing,slack,power`` at both grades passed
those four checks: setup +99.1 ps (base) and +35.1 ps (fast, at
u_descriptor_cache.store_unasked[0] from the ingress, func and capture SS),
hold +2.2 ps at FF, 193.57 and 193.56 mW. Every own check passed
(``make`` check-scan, check-chains, check-xcheck, check-clocks,
check-layout, check-inputs, check-ports, both abstract checks on those
runs' parasitics, abstract-check-test and views-check-test).

It missed the plan's bound of 63,500 cells: 63,690 routed, with 2,941 hold
cells (``make hold-classes``: 2,136 registers, 739 macro inputs, 33
outputs, 17 scan links, 16 scan ports) against 2,549 at release 1.3.

To tell the machine from the netlist, release 1.3 (v1.3) was built again
on this machine with ``make gds``: 63,416 cells, 2,549 hold cells (377 at
macro inputs) and a die of 231.554 x 144.830 um, as in the release run of
1.3. The rise follows the new netlist's placement.

By stage (``make cell-classes``), the global-route stage added 476 cells
against 109 at release 1.3, 499 of them for hold. Timing the database
before that stage on its placement estimate and on global routes (a script
outside the tree, run once on each build) gave:

* The write clocks of staging lanes 0 to 3 and 6 arrived 14.3 to 17.1 ps
  later at FF on global routes than on the placement estimate, and lanes
  4, 5 and 7 1.6 to 2.2 ps earlier; on release 1.3's build all eight
  lanes arrived 1.0 to 4.6 ps earlier. In the hold path to lane 3's
  wdata_in[33] the clock reached wclk at 185.5 ps on the placement
  estimate and 203.3 ps on global routes.
* The delay lies on one net of the clk_rx tree, clknet_leaf_2__016452_,
  188 um of wire to four loads; the buffer behind it, which feeds the
  lanes' write gates, went from 24.1 to 45.7 ps.
* Hold at the lanes' wdata inputs fell to -11.9 ps. The setup repair of
  that stage mends the hold misses that it finds with the buffers that it
  may use, since the delay cells are kept from it: 417 BUFx2 and BUFx4,
  about two to a pin, then 82 delay cells from the hold repair after it.

Layout 2: hold repair ahead of the setup repair at global route (a738898)
-------------------------------------------------------------------------

``flow/groute.tcl`` runs the hold repair, with the delay cells, before the
setup repair as well as after it. The flow ran again from the global-route
stage (12 minutes with the views). The first hold repair added 275 delay
cells, the setup repair's own hold step 11 buffers and the last hold
repair none: the stage added 264 cells where it had added 476.

63,486 cells, 14 under the bound; 2,732 hold cells: 2,121 registers, 551
macro inputs, 29 outputs, 16 scan ports, 15 scan links.

Partial record runs of layout 2 (a738898)
-----------------------------------------

``signoff run CONFIG --only placement,routing,slack,power --record -j 6``
for both configurations on the build of a738898, side by side (about 14
minutes), passed those four checks and wrote their figures to
``runs/signoff.csv``:

.. code-block:: text

   figures: die_area_um2=33528 core_area_um2=32779 cell_area_um2=10325 wire_length_um=7.0617e+05 power_mw=193.49 period_ns=0.833 setup_slack_ns=0.088872 hold_slack_ns=0.002381
   (fast) figures: ... power_mw=193.49 period_ns=0.769 setup_slack_ns=0.024872 hold_slack_ns=0.002381

The fast grade's worst setup paths at SS, in func and capture alike, run
from the queue-state macro u_queue_state.u_low into the ingress fill
counts: +24.9 ps at entry_fill[2][6], +25.0 and +25.1 ps at entries 0 and
1, +27.1 ps at entry 3, and +27.1 ps from descriptor bank 0 into
entry_skip[0][2]. Only the five worst paths of each report were read.

Every own check passed on this build (``make`` check-scan, check-chains,
check-xcheck, check-clocks, check-layout, check-inputs, check-ports,
abstract-check at both grades on the parasitics of these runs,
abstract-check-test, views-check-test), and ``make equiv`` proved the
placed netlist equal to the RTL:

.. code-block:: text

   scan_shift: PASS, 20 chains, 14897 flops, longest 780, every scan_out carried its pattern
   check_chains: PASS, build/elbaite_rbs/6_final.odb: 20 chains, 14897 flops, 763 of 14877 links between clock leaves, 15 delay cells on links
   reset_xcheck: PASS, 13 control outputs known from reset to 1206.284 ns, 21 packets, 100 writes checked
   clock_tree SS: PASS (insertion/skew/port offset ps: clk_rx 308/41/13, clk_cfg 290/17/0, clk_pcie 301/38/11)
   layout_targets: PASS, build/elbaite_rbs/6_final.def: outline 1.598:1 (231.50 x 144.83 um), utilization 51.9% at the start and 59.4% placed, SLVT 5.2% of 63486 cells
   port_buffers: PASS, build/elbaite_rbs/6_final.odb: 2863 data ports, 95 of them inputs that the block does not read, farthest single load or driver 11.7 um from its pin (rdc_s_data[524])
   abstract_check: PASS, 0 misses   (base and fast; functional ports within 0.98 ps, scan ports 4.88 ps)

The clock-tree check read no sign-off parasitics here (it looks only in
``build/signoff``), so its figures above are on wires estimated from
placement; the release run gives them on sign-off's parasitics.

The committed views, ``doc/layout.png`` and ``doc/floorplan.png`` are of
this build. ``make power-sources`` leaves ``signoff/elbaite_rbs.power.toml``
as it was.
Release
-------

Release 1.4 is commit 2c9c1d6, the commit of the views and these partial
record runs. Its release run from a clean clone rebuilt the same layout
byte for byte and gave ``SIGNOFF PASS`` at both grades with every own check
passing (run record ``release``, section Release 1.4). A CI trial of
2c9c1d6 ran beside it (same section).

No ECO script or metal patch was written for this mend: the flow was run
again from synthesis, and nothing in the tree applies only to an earlier
layout.
