Scan chains ordered by clock leaf
=================================

The chains are stitched after the first global placement, before the clock
trees exist, and each is walked through its slice of the die in columns. In
shift all three trees run on scan_clk, so a link from the inverted output of
one flip-flop to the scan input of the next can miss hold by the skew
between two clock leaves (the nets of the last tree buffers). Hold repair then
puts delay cells in front of the scan input.

Cause
-----

The layout of commit 5721cab, from one whole flow run (``make final``,
databases in ``build/elbaite_rbs``), has 14,781 scan flip-flops on 620 clock
leaves, and 7,307 of the 14,761 links join two different leaves. The delay
cells in front of scan inputs, counted by ``make check-chains`` with
``CHAIN_ODB`` set to each stage's database, grow from 867 after the repair
stage to 1,916 after global routing and 2,495 in the final layout (on 2,352
links, and 40 more behind the scan_in ports). The final netlist holds 6,866
delay cells in all.

Whether a link needs a cell follows from where the two leaves meet in their
tree. In the final layout of 5721cab, links whose leaves share a buffer one or
two levels above the leaf buffers got a cell in 6 of 2,403 cases, and links
whose leaves meet four or more levels up got one in 2,240 of 3,878. Below
their common buffer each clock path takes its own 5% of derating, and the
common path pessimism removal gives back only the shared part.

Fix
---

A stage of its own between the tree and the repair, ``flow/restitch.tcl``,
orders each domain's flip-flops again (specification, section Scan). Leaves
follow their tree depth first, the order is refined against link length and
the shift-mode hold skew of each link at the fast corner (late arrival at the
capturing leaf less early arrival at the launching leaf, less the shared
path's pessimism), and the flip-flops of a leaf run from the one nearest the
previous leaf to the one nearest the next. The order is cut into chains of
the same lengths as before, which keep their scan ports, and no chain ends on
a synchronizer's first stage. The stage writes ``reports/chains.txt`` with the
figures of the stitched and the new chains:

.. code-block:: text

   links across leaves: 7307 as stitched, 616 now
   links over 6 ps of hold skew: 4973 as stitched, 130 now
   link length: 41884 um as stitched, 30811 um now
   link buffers: 362 on links over 10 um and to scan_out
   scan inputs under 5 ps of shift hold slack at the fast corner: 276 as stitched (worst -46.66 ps), 6 now (worst -29.04 ps)

The first version (commit f303676) joined every scan input straight to the
output net of the flip-flop ahead of it. The stitched chains had carried
their long links behind buffers of the placement repair, and the new links
and chain ends put long scan wire on functional nets instead. Before repair,
func_slow setup on clk_pcie fell from 52.4 to 33.6 ps, on
``u_issuer.held_count[0]`` (45 um to its next flip-flop) and
``u_issuer.mk_gpu[1]`` (a new chain end 90 um from its scan_out buffer). That
run reached the final layout with a worst setup slack of 43.3 ps, against
98.1 ps before. Commit d23e458 gives every link over 10 um, and the way from
each chain end to scan_out, a buffer beside the launching flip-flop (362
buffers). On its restitched database the worst func_slow setup slack is
24.9 ps against 28.4 ps on the tree alone, and no func_slow endpoint under
100 ps of setup slack lost more than 22.9 ps.

Results
-------

Three whole runs from the tree on (``make final ROUTER_THREADS=4``, the same
placement and tree of 5721cab, build folder ``build/elbaite_rbs``). Hold at
the scan inputs was read on each final database with its own parasitics
(``report_checks -path_delay min`` to every SI pin in scene shift_fast).

.. list-table::
   :header-rows: 1

   * - Figure
     - 5721cab, stitched chains
     - f303676, new order
     - d23e458, new order and link buffers
   * - Links between clock leaves
     - 7,307
     - 616
     - 616
   * - Delay cells in front of scan inputs: repair, global route, final
     - 867, 1,916, 2,495
     - 1, 11, 11
     - 1, 7, 9
   * - Delay cells in the final netlist
     - 6,866
     - 5,345
     - 5,542
   * - Cells besides fill and taps
     - 66,123
     - 64,366
     - 64,817
   * - Shift hold at scan inputs, FF: worst, under 10 ps, under 20 ps
     - 6.82 ps, 33, 3,159
     - 7.24 ps, 39, 753
     - 7.00 ps, 37, 751
   * - Worst setup, final report
     - 98.1 ps (clk_rx, SS)
     - 43.3 ps (clk_rx, SS)
     - 84.1 ps (clk_rx, SS)
   * - Worst hold, final report
     - 6.8 ps (scan_clk, shift FF)
     - 7.2 ps (scan_clk, shift FF)
     - 7.0 ps (scan_clk, shift FF)
   * - Router violations (route, ECO, final)
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

The final timing of d23e458 against 5721cab, per scene (hold, then setup, of
the three clocks):

.. code-block:: text

   shift_fast   hold scan_clk 6.8 -> 7.0   clk_rx 16.2 -> 15.9   clk_pcie 16.3 -> 16.3
   shift_slow   hold scan_clk 23.9 -> 24.5 setup path delay 103.5 -> 89.2
   func_slow    setup clk_rx 98.1 -> 84.1  clk_pcie 119.3 -> 122.9  clk_cfg 479.3 -> 416.1
   capture_slow setup clk_rx 98.1 -> 84.1  clk_pcie 119.3 -> 122.9

The links of the old chains slowed many functional outputs and so padded
their hold. With short links those outputs are faster: on the restitched
database 1,429 functional endpoints under 100 ps of func_fast hold slack lost
more than 1 ps, the most 39.6 ps. The delay cells elsewhere than in front of
scan inputs therefore rise from 4,331 to 5,492, and the net saving is 1,324
delay cells and 1,306 cells. In all three runs the worst setup path runs
from a macro of ``u_queue_state`` to ``u_ingress.entry_fill``, and its slack
follows which gates the repairs leave in SLVT: f303676 left in LVT the gates
that 5721cab had in SLVT.

Checks
------

The chain rules of the floorplan check now stand in
``scripts/scan_chains.tcl``, and ``make check-chains`` runs them on the final
database. As written before, they followed a link through buffers, delay
cells and inverters only. On the final database of 5721cab they broke
chain 9 at ``rebuffer2783``, a CKINVDCx20 of the setup repair, and the check
would have failed (``chain 9 breaks after 15 flops``). They now pass through
CKINV cells too. On the final database of d23e458:

.. code-block:: text

   check_chains: PASS, build/elbaite_rbs/6_final.odb: 20 chains, 14781 flops, 616 of 14761 links between clock leaves, 9 delay cells on links
   check_chains: fault planted, chain 7 ends on the synchronizer stage u_config.u_status_sync.stage\[1\]$_DFF_P_
   check_chains: FAIL, chain 7 ends on the synchronizer stage u_config.u_status_sync.stage\[1\]$_DFF_P_
   checks-test: PASS, each check failed on its planted fault
   scan_shift: PASS, 20 chains, 14781 flops, longest 763, every scan_out carried its pattern
   check_floorplan: PASS (outline 1.598:1, utilization 52.4% synthesized, 58.4% placed)
   check_floorplan test: PASS, all 3 planted faults caught

The planted fault moves a synchronizer's first stage from inside its chain to
the end, and the check exits 1 with that one finding. A crash, a missing
database or a fault that cannot be planted exits 2, which the fault test
counts as a failure. ``make check-layout``, ``check-clocks``,
``check-inputs`` and ``check-xcheck`` pass on the same layout.

Not checked
-----------

Sign-off was not run on the new layout, so the README's sign-off figures
still name commit 154dac1, and the hand-off views and the abstract check were
not renewed. Equivalence was not run, since the placed netlist is unchanged.
The scan ports stay where the stitch put them, and the head and tail wires to
them grew from 3,276 to 4,074 um. Chains are numbered west to east within a
domain only.
