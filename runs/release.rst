Releases
========

Release 1.1
-----------

``make signoff SIGNOFF_FLAGS="--release -j 12"`` at commit 6e7c9d1, in a clean
clone beside the project folder with ``build/`` empty and an empty HOME:
synthesis, the flow to GDS, the hand-off views, the sign-off run and the
project's own checks, in one call. Release 1.1 changes only the two timing
models of release 1.0 (run record ``abstract_check``, section Clock slews of
the models on ideal clocks). Its final DEF equals byte for byte the one that
the project's build folder rebuilt from 64166b4, on which the new models were
checked.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 13 s
   PASS  slack        63 of 63 items passed, 1244 s
   PASS  exceptions   3 of 3 items passed, 4246 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS elbaite_rbs: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_rx_gbps=431.1 bench_first_beat_ns=16.53 synth_cells=50663 die_area_um2=33695
     power_mw=242.52 setup_slack_ns=0.10214 hold_slack_ns=0.006758 exceptions=37 excepted_endpoints=17213

Every other check passed (size, placement, design, structure, grid, equiv,
corners, macros, gatesim, drc, power, routing, mutants, ir, clocks,
constrained, sdc and the rest of the 30). The figures equal those of the
record run of d7b2e37. ``make checks`` of the same call:

.. code-block:: text

   scan_shift: PASS, 20 chains, 14781 flops, longest 763, every scan_out carried its pattern
   reset_xcheck: PASS, 13 control outputs known from reset to 1206.284 ns, 21 packets, 100 writes checked
   clock_tree SS: PASS (insertion/skew/port offset ps: clk_rx 306/57/18, clk_cfg 303/20/1, clk_pcie 265/37/8)
   clock_tree TT: PASS (insertion/skew/port offset ps: clk_rx 233/45/16, clk_cfg 212/13/1, clk_pcie 200/28/8)
   clock_tree FF: PASS (insertion/skew/port offset ps: clk_rx 194/40/16, clk_cfg 161/10/1, clk_pcie 165/25/7)
   layout_targets: PASS, outline 1.598:1 (232.04 x 145.21 um), utilization 52.4% at the start and 60.5% placed, SLVT 5.3% of 66123 cells
   input_registers: PASS, every endpoint is a scan flip-flop's D pin

At 6e7c9d1 ``make checks`` did not yet include the abstract check; it does
from e815358 on. ``make abstract-check abstract-check-test`` ran afterwards in
the same clone and build, with the checkout moved to e815358 (no view input
changed), so that the flat side read this run's own parasitics:

.. code-block:: text

   abstract_check flat/slow: parasitics build/signoff/elbaite_rbs/parasitics/SS.spef
   abstract_check flat/fast: parasitics build/signoff/elbaite_rbs/parasitics/FF.spef
   resets, asynchronous and bounded in the crossings | slow | 3 | 0 | +0.19 rst_cfg_n | - | - | -
   north, scan chains | slow | 40 | 0 | -4.09 scan_in[15] | - | +6.85 scan_out[14] | -
   resets, asynchronous and bounded in the crossings | fast | 3 | 0 | +0.11 rst_cfg_n | - | - | -
   north, scan chains | fast | 40 | 0 | +2.69 scan_in[12] | - | +3.25 scan_out[14] | -
   abstract_check: PASS, 0 misses
   abstract-check-test: PASS, the check failed on the scaled arc of pw_valid

The figures equal those on the views' own parasitics, which match sign-off's.

The make call exited 0. signoff/pending was empty. What stays weak is listed
in the README.

Release 1.0
-----------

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
