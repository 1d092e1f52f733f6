Release 1.0
===========

``make signoff SIGNOFF_FLAGS="--release -j 12"`` at commit 7d26875, in a clone
that sits beside the project folder, so that sign-off's lock check compares
the locked files. Its ``build/`` began empty in a clean clone of c5476b4,
where synthesis, the flow to GDS and the hand-off views were built; the
checkout was then moved to 7d26875, which changes only runs/signoff.csv, and
make redid no stage. The final DEF equals byte for byte that of the record
run of d7b2e37 (run record ``closure_signoff``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 14 s
   PASS  slack        63 of 63 items passed, 1334 s
   PASS  exceptions   3 of 3 items passed, 4457 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS elbaite_rbs: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check passed as in the record run (size, placement, structure,
design, equiv, bench, coverage, lvs, grid, crossings, rtl, gatesim,
parasitics, electrical, corners, power, macros, drc, routing, ir, mutants,
clocks, constrained, sdc). The project's own checks of the same target
(``make checks``) followed:

.. code-block:: text

   scan_shift: build/elbaite_rbs/6_final.v
   scan_shift: PASS, 20 chains, 14781 flops, longest 763, every scan_out carried its pattern
   reset_xcheck: PASS, 13 control outputs known from reset to 1206.284 ns, 21 packets, 100 writes checked
   clock_tree SS: PASS (insertion/skew/port offset ps: clk_rx 306/57/18, clk_cfg 303/20/1, clk_pcie 265/37/8)
   clock_tree TT: PASS (insertion/skew/port offset ps: clk_rx 233/45/16, clk_cfg 212/13/1, clk_pcie 200/28/8)
   clock_tree FF: PASS (insertion/skew/port offset ps: clk_rx 194/40/16, clk_cfg 161/10/1, clk_pcie 165/25/7)
   layout_targets: PASS, build/elbaite_rbs/6_final.def: outline 1.598:1 (232.04 x 145.21 um), utilization 52.4% at the start and 60.5% placed, SLVT 5.3% of 66123 cells
   input_registers: PASS, every endpoint is a scan flip-flop's D pin

signoff/pending was empty. What stays weak is listed in the README.
