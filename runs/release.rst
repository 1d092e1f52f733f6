Releases
========

Release 1.4
-----------

``make signoff SIGNOFF_FLAGS="--release -j 6"`` at commit 2c9c1d6, in a clean
clone beside the project folder with ``build/`` linked to an empty folder and
an empty HOME, on 2026-12-25 from 23:13 to 01:04 the next day (111 minutes,
the first 36 of them beside a CI trial): synthesis, the flow to GDS at 8
router threads, the hand-off views, the sign-off runs of both
configurations side by side and the project's own checks, in one call.
Release 1.4 carries the link handshake mend (7391480) and the hold repair
ahead of the setup repair at global route (a738898), both of run record
``link_handshake``. Its final DEF and netlist equal byte for byte those of
the working-copy build of a738898 from which the committed views and the
partial record runs came.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 6 s
   PASS  slack        63 of 63 items passed, 1593 s
   PASS  bench        18 of 18 items passed, 1804 s
   PASS  power        6 of 6 items passed, 2076 s
   PASS  ir           2 of 2 items passed, 2255 s
   PASS  drc          3 of 3 items passed, 2314 s
   PASS  mutants      2 of 2 items passed, 2564 s
   PASS  exceptions   3 of 3 items passed, 5131 s
   PASS  clocks       27 of 27 items passed, 5132 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS elbaite_rbs: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS elbaite_rbs_fast: 30 passed; not applicable: frozen, antenna, levels, faults

(The lines above are the base grade's; the fast grade's goals check has 5
items.) Both report.json files give verdict PASS, release true and no
check left unrun. Every other check passed in both (size, structure,
placement, design, crossings, lvs, grid, equiv, parasitics, electrical,
corners, rtl, routing, coverage, macros, gatesim, constrained and sdc).

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Base grade
     - Fast grade
   * - Period of clk_rx
     - 0.833 ns
     - 0.769 ns
   * - Worst setup (SS), worst hold (FF)
     - +88.9 ps, +2.4 ps
     - +24.9 ps, +2.4 ps
   * - bench_rx_gbps, bench_first_beat_ns
     - 498.0, 16.53
     - 461.7, 16.81
   * - Power on the workload (estimate; the macros have a typical view
       only, and their power is the specification's figure plus their
       Liberty's internal power)
     - 193.49 mW
     - 193.49 mW
   * - Static drop, VDD and VSS
     - 1.12%, 1.14%
     - 1.14%, 1.16%
   * - Mutants, all modules and control logic (release bars: the own
       bench alone)
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.3%, 99.1%
     - 99.3%, 99.1%

Both: synth_cells 52,632, placed_cells 63,486, die 231.500 x 144.830 um
(33,528 um2), cell area 10,325 um2, wire length 706,170 um, 40 exceptions.
``make checks`` of the same call:

.. code-block:: text

   scan_shift: PASS, 20 chains, 14897 flops, longest 780, every scan_out carried its pattern
   check_chains: PASS, build/elbaite_rbs/6_final.odb: 20 chains, 14897 flops, 763 of 14877 links between clock leaves, 15 delay cells on links
   reset_xcheck: PASS, 13 control outputs known from reset to 1206.284 ns, 21 packets, 100 writes checked
   clock_tree SS: PASS (insertion/skew/port offset ps: clk_rx 283/45/17, clk_cfg 279/18/1, clk_pcie 267/36/11)
   clock_tree TT: PASS (insertion/skew/port offset ps: clk_rx 219/38/17, clk_cfg 196/12/1, clk_pcie 204/29/10)
   clock_tree FF: PASS (insertion/skew/port offset ps: clk_rx 184/35/17, clk_cfg 150/9/1, clk_pcie 170/26/9)
   layout_targets: PASS, build/elbaite_rbs/6_final.def: outline 1.598:1 (231.50 x 144.83 um), utilization 51.9% at the start and 59.4% placed, SLVT 5.2% of 63486 cells
   input_registers: PASS, every endpoint is a scan flip-flop's D pin
   port_buffers: PASS, build/elbaite_rbs/6_final.odb: 2863 data ports, 95 of them inputs that the block does not read, farthest single load or driver 11.7 um from its pin (rdc_s_data[524])
   abstract_check: PASS, 0 misses        (base grade)
   abstract_check: PASS, 0 misses        (fast grade)
   abstract-check-test: PASS, the check failed on the scaled arc of pw_valid
   views-check-test: PASS, the views check failed on the moved die

The make call exited 0, and ``signoff/pending`` was empty.

The mutants that sign-off's bench does not catch are 5, 18, 21 and 25 over
all modules and 96 and 106 in control logic. Survivors 5, 25, 96 and 106
are those traced in run record ``mutant_survivors``. Survivor 21 holds the
enable of command queue 2's read clock gate at 1, which costs only power;
the memory gate unit bench (``scripts/memory_gates_sim.sh --mutant``, in
CI) fails on that fault. Survivor 18 keeps the clk_rx capture controller
from arming, as in release 1.3; the clock controller bench fails on a
hand-written copy of it (section Release 1.3).

Figures of the delivered layout in the integration guide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from this run's reports and from the committed views of a738898,
which sign-off's rebuilt check found equal to the views that this run
wrote.

* Static drop per rail (``ir/VDD.log``, ``ir/VSS.log``): as in release
  1.3, 1.12% and 1.14% at the base grade and 1.14% and 1.16% at the fast
  grade, so the chip's grid keeps at most 1.36% on VDD and 1.34% on VSS.
* Scan chains (``chains.txt``): as in release 1.3, 746 flip-flops in
  eleven chains and 736 in one in the clk_rx domain, 780 in six and 777 in
  one in the clk_pcie domain, 498 in the clk_cfg chain.
* Clock trees: ``make check-clocks`` above.
* Abstract check (``abstract_check_base.txt``, ``abstract_check_fast.txt``):
  the same worst differences at both grades, 0.98 ps on the functional
  ports (csr_rdata[24], clock-to-output, slow corner), 0.18 ps on the reset
  ports and 4.88 ps on the scan ports.
* scan_en in the capture mode: sign-off's slack check passed at every
  corner and both grades. The base grade's SS setup report lists scan_en
  paths into the clk_pcie and clk_rx scan gates with 1.48 ns of slack;
  no other scan_en path was read.
* Signal pins of ``views/elbaite_rbs.lef``, each counted at the die edge
  nearest its rectangle's centre (a script outside the tree, which gave
  release 1.3's figures on that release's LEF): west 444 on M4 and 306 on
  M6, east 471 on M4 and 338 on M6, south 288 on M5 and 288 on M7, north
  377 on M5 and 355 on M7, 2,867 in all. The pass-through pins' centres
  run from x = 85.74 um to x = 175.57 um.

CI trial
~~~~~~~~

``bash .ci/run`` in a clean clone of 2c9c1d6 with an empty HOME, beside
the first 36 minutes of the release run: it ran to its last step in
35.8 minutes, with the link unit bench's new trials in
``scripts/units_sim.sh``. Its coverage report lists five uncovered items,
two of them in ``rbs_link_leader``: the new branch of the clear and the
time-out.

Release 1.3
-----------

``make signoff SIGNOFF_FLAGS="--release -j 6"`` at commit 3bdae9c, in a clean
clone beside the project folder with ``build/`` linked to an empty folder and
an empty HOME, on 2026-12-25 from 12:17 to 13:54: synthesis, the flow to GDS
at 8 router threads, the hand-off views, the sign-off runs of both
configurations side by side (``signoff/elbaite_rbs.toml`` at the base grade,
``signoff/elbaite_rbs_fast.toml`` at the fast grade) and the project's own
checks, in one call. Release 1.3 carries the fast grade (run record
``speed_grade``), the six repairs of run record ``reset_repairs`` and the
port buffers of run record ``port_buffers``. Its final DEF and netlist equal
byte for byte those of the working-copy build of b74c6ad from which the
committed views and the partial record runs came.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 5 s
   PASS  slack        63 of 63 items passed, 784 s
   PASS  bench        18 of 18 items passed, 1192 s
   PASS  power        6 of 6 items passed, 1779 s
   PASS  ir           2 of 2 items passed, 1978 s
   PASS  drc          3 of 3 items passed, 2134 s
   PASS  mutants      2 of 2 items passed, 2406 s
   PASS  exceptions   3 of 3 items passed, 4239 s
   PASS  clocks       27 of 27 items passed, 4240 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS elbaite_rbs: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS elbaite_rbs_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Both report.json files give verdict PASS, release true and no check left
unrun. Every other check passed in both (size, structure, placement,
design, crossings, lvs, grid, equiv, parasitics, electrical, corners, rtl,
routing, coverage, macros, gatesim, constrained and sdc).

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Base grade
     - Fast grade
   * - Period of clk_rx
     - 0.833 ns
     - 0.769 ns
   * - Worst setup (SS), worst hold (FF)
     - +109.3 ps, +2.2 ps
     - +54.0 ps, +2.2 ps
   * - bench_rx_gbps, bench_first_beat_ns
     - 498.0, 16.53
     - 461.7, 16.81
   * - Power on the workload (estimate; the macros have a typical view
       only, and their power is the specification's figure plus their
       Liberty's internal power)
     - 193.09 mW
     - 193.09 mW
   * - Static drop, VDD and VSS
     - 1.12%, 1.14%
     - 1.14%, 1.16%
   * - Mutants, all modules and control logic (release bars: the own
       bench alone)
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.5%, 99.3%
     - 99.5%, 99.3%

Both: synth_cells 52,706, die 231.554 x 144.830 um (33,536 um2), cell area
10,260 um2, wire length 695,090 um, 40 exceptions. ``make checks`` of the
same call:

.. code-block:: text

   scan_shift: PASS, 20 chains, 14897 flops, longest 780, every scan_out carried its pattern
   check_chains: PASS, build/elbaite_rbs/6_final.odb: 20 chains, 14897 flops, 872 of 14877 links between clock leaves, 20 delay cells on links
   reset_xcheck: PASS, 13 control outputs known from reset to 1206.284 ns, 21 packets, 100 writes checked
   clock_tree SS: PASS (insertion/skew/port offset ps: clk_rx 284/41/15, clk_cfg 277/19/1, clk_pcie 274/37/9)
   clock_tree TT: PASS (insertion/skew/port offset ps: clk_rx 217/33/13, clk_cfg 194/13/1, clk_pcie 205/31/9)
   clock_tree FF: PASS (insertion/skew/port offset ps: clk_rx 181/31/13, clk_cfg 149/10/1, clk_pcie 169/30/9)
   layout_targets: PASS, build/elbaite_rbs/6_final.def: outline 1.599:1 (231.55 x 144.83 um), utilization 51.9% at the start and 59.2% placed, SLVT 5.3% of 63416 cells
   input_registers: PASS, every endpoint is a scan flip-flop's D pin
   port_buffers: PASS, build/elbaite_rbs/6_final.odb: 2863 data ports, 95 of them inputs that the block does not read, farthest single load or driver 11.8 um from its pin (rdc_s_data[525])
   abstract_check: PASS, 0 misses        (base grade)
   abstract_check: PASS, 0 misses        (fast grade)
   abstract-check-test: PASS, the check failed on the scaled arc of pw_valid
   views-check-test: PASS, the views check failed on the moved die

The abstract check read each configuration's own parasitics from this run:
functional ports within 0.97 ps of the flat block, reset ports 0.81 ps, scan
ports 5.82 ps (16 ps allowed), at both grades. The make call exited 0, and
``signoff/pending`` was empty.

The mutants that sign-off's bench does not catch (``mutants/mutants.csv``
of the run) are 5, 18, 20 and 25 over all modules and 96 and 106 in control
logic. Survivors 5, 25, 96 and 106 are traced in run record
``mutant_survivors`` (draw of 06db60e). Survivor 20 holds a command queue's
read clock gate open, which costs only power; the memory gate unit bench
(``scripts/memory_gates_sim.sh --mutant``, in CI) fails on it. Survivor 18
keeps the clk_rx capture controller from arming, so that a capture gives no
pulse; the sign-off bench runs in the functional mode only. Written by hand
into a scratch copy of the RTL, it fails the clock controller bench
(``scripts/controller_sim.sh``, in CI): "FAIL: clock controller, 360 errors
in 4920 checks", "0 functional pulses, expected 2".

Figures of the delivered layout in the integration guide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from this run's reports and from the committed views of 30ef64d,
which sign-off's rebuilt check found equal to the views that this run
wrote; nothing was run again for them.

* Static drop per rail (``ir/VDD.log``, ``ir/VSS.log`` of each
  configuration): 1.12% and 1.14% at the base grade, 1.14% and 1.16% at the
  fast grade. Of the 2.5% per rail that the levels share, the worse grade
  leaves 1.36% on VDD and 1.34% on VSS to the chip's grid.
* Scan chains (``build/elbaite_rbs/reports/chains.txt``): 746 flip-flops in
  eleven chains and 736 in one in the clk_rx domain, 780 in six and 777 in
  one in the clk_pcie domain, 498 in the one clk_cfg chain.
* scan_en in the capture mode: sign-off's slack check of both
  configurations passed at SS, TT and FF. Its SS setup report lists
  scan_en only to the clk_cfg domain's scan enable pins, with 1.37 ns of
  slack at the base grade; the slowest path into the clk_rx and clk_pcie
  domains is not among the listed paths and was not read.
* Abstract check (``abstract_check_base.txt``, ``abstract_check_fast.txt``):
  the same worst differences at both grades, 0.97 ps on the functional
  ports, 0.81 ps on the reset ports and 5.82 ps on the scan ports.
* Signal pins of ``views/elbaite_rbs.lef``, each counted at the die edge
  nearest its rectangle's centre: west 437 on M4 and 313 on M6, east 470
  on M4 and 339 on M6, south 288 on M5 and 288 on M7, north 380 on M5 and
  352 on M7, 2,867 in all. The pass-through pins' centres run from
  x = 85.74 um to x = 175.63 um.

The integration guide took these figures in place of those of earlier
layouts; the breakdown of the power into macros, registers, clock network
and logic was not measured on this layout and was left out of it.

Record runs and CI trial after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS="--record -j 6"`` in a clean clone of fd980a9
(3bdae9c with documents only), ``build/`` empty and an empty HOME, from
13:56 to 15:47: ``SIGNOFF PASS`` for both configurations, 29 checks each
(record not applicable in a record run), and every own check passing. Its
final DEF equals the release run's byte for byte, and the figures that it
wrote to ``runs/signoff.csv`` equal the committed file's, so the file is
unchanged: its rows are now those of a whole record run from a clean
checkout. Sign-off's mutant check, which in a record run also counts
catches outside the own bench, gave 27 of 30 and 18 of 20. The partial
record runs of 30ef64d (run record ``port_buffers``) had written the same
layout figures before the release.

``bash .ci/run`` in a clean clone of fd980a9 with an empty HOME, beside
that record run: exit 0 in 2,028 s (33.8 minutes), with ``make
check-ports`` on the placement (farthest buffer 11.4 um, rdc_n_data[51])
and the port-buffer check's planted fault in ``make checks-test``.

Release 1.2
-----------

``make signoff SIGNOFF_FLAGS="--release -j 12"`` at commit 6b8b46f, in a clean
clone beside the project folder with ``build/`` linked to an empty folder and an empty
HOME, on 2026-12-24 from 03:15 to 05:13: synthesis, the flow to GDS at 8
router threads, the hand-off views, the sign-off run and the project's own
checks, in one call. Release 1.2 carries the power and area recovery of run
record ``power_area``; 6b8b46f differs from the record run's commit 7e90d1f
only in ``runs/signoff.csv`` from that run and in documents. The final DEF
and netlist equal byte for byte those of the record run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 11 s
   PASS  slack        63 of 63 items passed, 1809 s
   PASS  power        6 of 6 items passed, 1753 s
   PASS  ir           2 of 2 items passed, 1966 s
   PASS  exceptions   3 of 3 items passed, 4440 s
   PASS  clocks       27 of 27 items passed, 4441 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS elbaite_rbs: 30 passed; not applicable: frozen, antenna, levels, faults

report.json gives verdict PASS, release true and no check left unrun. Every
other check passed (placement, size, design, structure, grid, equiv, bench,
lvs, coverage, crossings, rtl, macros, routing, gatesim, drc, parasitics,
electrical, corners, mutants, constrained and sdc). Its figures equal those
of the record run: bench_rx_gbps 431.1, bench_first_beat_ns 16.53,
synth_cells 50,349, placed_cells 61,045, power_mw 188.26 (an estimate:
the macros have a typical view only, and their power is the
specification's figure plus their Liberty's internal power),
setup_slack_ns 0.05525, hold_slack_ns 0.00338, ir_drop_pct 1.23,
utilisation 59.5%, die 232.042 x 145.21 um. ``make checks`` of the same call:

.. code-block:: text

   scan_shift: PASS, 20 chains, 14781 flops, longest 763, every scan_out carried its pattern
   check_chains: PASS, build/elbaite_rbs/6_final.odb: 20 chains, 14781 flops, 764 of 14761 links between clock leaves, 14 delay cells on links
   reset_xcheck: PASS, 13 control outputs known from reset to 1206.284 ns, 21 packets, 100 writes checked
   clock_tree SS: PASS (insertion/skew/port offset ps: clk_rx 285/55/14, clk_cfg 280/19/1, clk_pcie 271/39/11)
   clock_tree TT: PASS (insertion/skew/port offset ps: clk_rx 217/45/12, clk_cfg 197/13/1, clk_pcie 204/29/9)
   clock_tree FF: PASS (insertion/skew/port offset ps: clk_rx 181/41/12, clk_cfg 151/10/1, clk_pcie 168/26/7)
   layout_targets: PASS, build/elbaite_rbs/6_final.def: outline 1.598:1 (232.04 x 145.21 um), utilization 52.4% at the start and 59.5% placed, SLVT 4.1% of 61045 cells
   input_registers: PASS, every endpoint is a scan flip-flop's D pin
   abstract_check: PASS, 0 misses
   abstract-check-test: PASS, the check failed on the scaled arc of pw_valid
   views-check-test: PASS, the views check failed on the moved die

The abstract check read this run's own parasitics (functional ports within
1.09 ps of the flat block, resets 0.18 ps, scan ports 5.42 ps). The make
call exited 0, and ``signoff/pending`` was empty. Against release 1.1 the
block has 61,045 cells (66,123), 2,267 hold delay cells (6,436), 74 tie
cells (815), 188.3 mW on the workload (242.5 mW) and a LEF SIZE equal to
the die with the origin at its corner; the bench figures and the die are
unchanged. What stays weak is listed in the README: among it the macro
inputs' 673 hold cells against the plan's bound of the 629 before the
macro clock gates (run record ``power_area``).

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
