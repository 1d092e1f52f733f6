Speed grade
===========

The fast speed grade (clk_rx 769 ps, clk_cfg 1,538 ps) on the one layout of
both grades (specification, section Speed grades). Each section names the
commit, the build and what was run; nothing here is a release.

Measure first: the head's layout at the fast grade
--------------------------------------------------

Layout of the record run of b238129 (release 1.2's flow with the macro
inputs' 2 ps hold margin, ``EPOCH_ENTRIES`` 16), with the constraints of
514e802. ``signoff run signoff/elbaite_rbs_fast.toml --only slack`` and
``signoff run signoff/elbaite_rbs.toml --only slack``, each with its own
``--out``: both PASS, 63 of 63 items. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, base grade
     - Setup, fast grade
     - Hold (either grade)
   * - func SS
     - +56.7
     - +14.1
     - +14.2
   * - func FF
     - +287.1
     - +223.5
     - +2.2
   * - capture SS
     - +56.7
     - +14.1
     - +25.7
   * - capture FF
     - +287.1
     - +223.5
     - +2.2
   * - shift SS
     - +156.7
     - +92.7
     - +15.0
   * - shift FF
     - +434.7
     - +370.7
     - +2.2

No endpoint fails at the fast grade in any mode or corner, so the table of
failing endpoints by class is empty: count 0 and total negative slack 0 in
every class. The endpoints nearest to failing, by class
(``scripts/setup_classes.tcl`` on the layout with sign-off's parasitics,
func and capture at SS, one corner a session, then
``scripts/setup_classes.py``; the router's timer, whose worst, +12.9 ps,
lies 1.2 ps under sign-off's). 457 endpoints are under 64 ps, the
difference between the grades' clk_rx periods, so they are the ones that
fail if the layout loses that much; func and capture give the same rows:

.. list-table::
   :header-rows: 1

   * - Class (func and capture, SS)
     - Worst, ps
     - Under 64 ps
   * - clk_rx descriptor slot fill (``store_head`` from the ingress hold)
     - +12.9
     - 12
   * - clk_rx queue-state read into the ingress fill counts (macro read)
     - +15.2
     - 44
   * - clk_rx ingress issue pointer (macro read)
     - +16.9
     - 3
   * - staging macro writes from the byte rotator (eight lanes)
     - +23.8
     - 127
   * - clk_rx ingress lookup index (macro read)
     - +25.3
     - 2
   * - clk_rx descriptor cache, other registers
     - +29.7
     - 9
   * - clk_rx offset update (macro read, and register to register)
     - +34.4
     - 6
   * - clk_rx splitter (writer, rotator, epoch, other)
     - +38.1
     - 19
   * - queue-state macro read, other ends
     - +46.4
     - 3
   * - clk_pcie orderer
     - +56.4
     - 1
   * - ports, crossings, clock gate enables, clk_cfg
     - over +64
     - 0

At FF no setup endpoint lies within 200 ps (the script says so and stops,
as it should on an empty list); sign-off's worst there is +223.5 ps.

The locked bench at ``+period_ns=0.769`` before any change (``EPOCH_ENTRIES``
16, verilator, every run of ``tests/cases/bench_runs.txt``): every run
passes; rx_gbps 428.9, first_beat_ns 16.81 (431.1 and 16.53 at 0.833).

Epoch entries (design review, case S3)
--------------------------------------

At 769 ps the reset value of ``EPOCH_TIME`` (36 cycles) gives 27.7 ns epochs,
and 16 entries cover (16 - 1) x 27.7 - 40 = 375 ns of the 400 ns round trip,
which breaks the statement of work's sizing rule. The bench at 16 entries
did not show the predicted fall to about 398 Gb/s (428.9 Gb/s above): its
workload's epochs do not all run to their time limit, so the rule's figure
is a bound, and the rule, not the bench, decides. 6c24dc7 raises the default
to 18. The locked bench (verilator, every run passing at both periods):

.. list-table::
   :header-rows: 1

   * - Entries
     - rx_gbps at 833 ps
     - rx_gbps at 769 ps
     - first_beat_ns at 833 / 769 ps
   * - 16
     - 431.1
     - 428.9
     - 16.53 / 16.81
   * - 18
     - 497.2
     - 461.7
     - 16.53 / 16.81

Sign-off's own bench of both configurations on the first layout below gave
the same figures (497.2 and 461.7 Gb/s, 16.53 and 16.81 ns), the fast one at
0.769 ns through its own design description (case S2).

Controller bench
----------------

``scripts/controller_sim.sh`` with clk_rx at 769 and 833 ps and clk_pcie at
1,000 ps: PASS, 360 capture sequences (one and two pulses), 6,000 checks, no
pulse or low phase under half a period when switching from scan_clk; with
``--mutant`` (capture enable without its synchronizer) FAIL with 180 errors,
the first at 769 ps.

First layout at the fast grade
------------------------------

Flow of 6c24dc7 (``make final``, eight threads, in a build folder of its
own), then that build moved under ``build/``: synthesis 52,329 cells
(50,349 at 16 entries); router after the ECO, fast grade: setup +65.8 ps at
SS, hold +3.2 ps, no negative slack. The GDS was not made (the stage was
left out of the make goal), and the views were not built.

Sign-off of both configurations on it, side by side (``signoff run`` with
``-j 5`` and its own ``--out`` each; not a record run: the build was not
clean, and an attempt to make the GDS ran at the same time and was stopped
by the kernel for lack of memory):

.. list-table::
   :header-rows: 1

   * - Figure
     - elbaite_rbs (base)
     - elbaite_rbs_fast
   * - setup slack
     - +120.5 ps
     - +73.9 ps
   * - hold slack
     - +3.2 ps
     - +3.2 ps
   * - bench rx_gbps / first_beat_ns
     - 497.2 / 16.53
     - 461.7 / 16.81
   * - power on the workload, TT (estimate)
     - 192.6 mW
     - 192.4 mW
   * - drop VDD / VSS
     - 1.15 / 1.13 %
     - 1.15 / 1.15 %
   * - excepted endpoints
     - 17,549
     - 17,549

Both: 24 checks passed (slack, bench, gate-level simulation, equivalence,
coverage, mutants, power, ir, electrical, crossings, constrained,
exceptions and the rest); failed:

- goals: die_area_um2 33,954 against at most 33,800. The floorplan sized
  the die from the synthesized area, which grew with 18 entries, to
  232.960 x 145.750 um. Fixed in the next flow: the outline is held to
  release 1.2's 4,223 sites by 523 rows (232.042 x 145.21 um).
- clocks: clock slew 64.5 ps at TT at ``u_rx_clock.capture_trigger`` (two
  of 14,915 pins over 60 ps, the other ``u_pcie_clock.capture_trigger``;
  54.8 ps in the record run of b238129). Both capture triggers hang on the
  scan_clk port buffer (BUFx4f at x = 178.5 um on the north edge) with the
  three controllers' scan gates, 60 to 80 um away (read from the layout;
  the router's timer at TT on the flow's parasitics gives 64.50 and
  64.39 ps, as sign-off). Next flow: BUFx6f at the clock ports.
- drc, lvs: no GDS (above); rebuilt: no views (above).
- record: the new RTL moves bench_rx_gbps, synth_cells, excepted endpoints,
  power and setup slack away from release 1.2's record; the fast
  configuration has no record yet.

The power of the fast grade is within 0.1% of the base grade's, although
sign-off ran its workload at 0.769 ns (its period items say so). Not yet
read by class: a higher clk_rx rate should raise the clock power of the
clk_rx domain by about 8%. Listed as open.

Second layout
-------------

The flow of the head (fixed outline of 4,223 sites by 523 rows, BUFx6f at
the clock ports), ``make gds`` with eight threads from the floorplan on,
14:12 to 14:43. Floorplan: die 232.042 x 145.21 um at the origin,
utilization 52.8% of the synthesized area (``make check-floorplan`` holds it
within 0.5 points of 52.5%). Router after the ECO at the fast grade: setup
+36.1 ps at SS, hold +2.2 ps. The router's timer at TT on the flow's
parasitics (which gave sign-off's 64.5 ps on the first layout) finds no
register clock pin over 50 ps of slew. ``make views`` rebuilt the LEF, both
timing models and the six mode constraints (three a grade); every item of
the views check passed (18). Sign-off was not run on this layout, and the
layout picture was not redrawn (the drawing had not ended after 25
minutes and was stopped); ``doc/layout.png`` is still release 1.2's.

Record runs of both grades
--------------------------

``make signoff SIGNOFF_FLAGS="--record -j 6"`` in a clean clone of b93b4d8
(the second layout's commit with its views), with ``build/`` linked to an
empty folder and an empty HOME, 15:57 to 19:10 (193 minutes: the flow to
GDS and views in 40, the two sign-offs side by side in 150, the project's
own checks after them). Exit 0.

- Both configurations: ``SIGNOFF PASS``, 29 checks passed each (lock,
  rebuilt 9 of 9, slack 63 of 63, corners, clocks 27 of 27, electrical,
  crossings, constrained, exceptions, sdc, bench, gatesim, equiv, rtl,
  coverage, mutants, power, ir, drc, lvs, goals and the rest); not
  applicable: frozen, antenna, levels, faults, record (the record run
  writes the rows: 16 figures each). ``runs/signoff.csv`` now holds the
  rows of ``elbaite_rbs`` and ``elbaite_rbs_fast`` from this run.
- The flow is the same as the second layout's: the views that were
  committed from that layout passed the rebuilt check.
- Own checks (``make checks``): scan shift through all 20 chains (14,897
  flops, longest 780), chain check on the final database, reset X-check,
  clock trees at SS, TT and FF, layout targets, input registers, the
  abstract check at both grades on sign-off's parasitics (0 misses, each
  within 2 ps, scan ports within 16 ps) with its fault test, the views
  check's fault test: all pass.

.. list-table:: Sign-off of the record runs (commit b93b4d8)
   :header-rows: 1

   * - Figure
     - Base grade (``elbaite_rbs``)
     - Fast grade (``elbaite_rbs_fast``)
   * - clk_rx / clk_cfg period
     - 833 / 1,666 ps
     - 769 / 1,538 ps
   * - setup, func and capture at SS
     - +100.1 ps
     - +36.1 ps
   * - setup, shift at SS
     - +170.7 ps
     - +106.7 ps
   * - setup at FF (func)
     - +287.5 ps
     - +228.7 ps
   * - hold at FF (every mode) / at SS (func)
     - +2.2 / +10.9 ps
     - +2.2 / +10.9 ps
   * - bench rx_gbps / first_beat_ns / beats per packet
     - 497.2 / 16.53 / 24.4
     - 461.7 / 16.81 / 24.48
   * - power on the workload, TT (estimate)
     - 192.8 mW
     - 192.6 mW
   * - workload time, energy
     - 12,616.7 ns, 2,432.6 nJ
     - 13,296.1 ns, 2,561.3 nJ
   * - static drop (worst rail)
     - 1.19%
     - 1.21%
   * - die, utilization placed
     - 232.042 x 145.21 um (33,695 um2), 60.1%
     - the same layout
   * - placed cells, besides fill and taps
     - 63,441 (52,329 at synthesis)
     - the same layout
   * - clock slew (worst, TT), insertion (worst), port skew
     - 46.3 ps, 304 ps, 14.6 ps
     - the same
   * - mutants, lines, branches
     - 90.0%, 99.5%, 99.3%
     - 90.0%, 99.5%, 99.3%

Clock trees by the own check at SS (insertion/skew/port offset): clk_rx
279/41/12 ps, clk_cfg 280/18/1 ps, clk_pcie 274/36/8 ps; at FF 176/29/11,
150/9/1 and 171/23/6 ps.

Cells and hold cells
~~~~~~~~~~~~~~~~~~~~

``make cell-classes`` and ``make hold-classes`` on the record run's
databases: 63,441 cells besides fill, taps and the 22 macros (release 1.2:
61,045), 52,329 synthesized and 11,112 added: setup buffering in
placement 4,806, port buffers 2,687, tie cells 74, clock trees 1,068 (tree
1,056, balance 9, port buffers 3), scan links 320, hold repair 2,425,
setup restructuring and slew repair 1,122, less 1,390 removed. Hold delay
cells by the endpoint that each serves: registers 2,024, macro inputs 368,
scan ports 17, scan links 16, total 2,425 (release 1.2: 2,267); 51 port
buffers were sized into delay cells as well. SLVT: 4,023 cells, 6.3% (the
layout targets check; release 1.2: 4.1%), a quarter of them the clock
tree's BUFx*f cells (970) and the rest gates and buffers that setup repair
chose (INVx1 416, AO32x1 236, BUFx3 198 and more). Of the 2,396 cells over
release 1.2, 1,980 come from synthesis (52,329 against 50,349: the tables
of the two more epoch entries) and 158 are hold cells.

Power by class (case S1)
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_classes.py`` on each configuration's power report:

.. list-table::
   :header-rows: 1

   * - Class
     - Base grade
     - Fast grade
   * - macros, fixed figure of the limits
     - 84.0 mW
     - 84.0 mW
   * - macros, their Liberty (staging lanes, command queues, queue state, banks)
     - 73.1 mW (42.7, 17.8, 11.7, 0.9)
     - 72.4 mW (40.6, 19.0, 12.0, 0.9)
   * - registers
     - 16.3 mW
     - 16.7 mW
   * - clock network
     - 7.9 mW
     - 8.2 mW
   * - logic
     - 10.7 mW
     - 10.7 mW
   * - hold delay cells, leakage
     - 0.6, 0.1 mW
     - 0.6, 0.1 mW
   * - total
     - 192.8 mW
     - 192.6 mW

The fast grade's figure equals the base grade's because its workload runs
longer, not because the clocks were left at the base periods: the activity
file of the fast run counts clk_rx at 2.60 G transitions per second
(2.40 G in the base run) and clk_cfg at 1.30 G (1.20 G). Sign-off's
workload is a fixed traffic pattern; at 769 ps it took 13,296 ns against
12,617 (5.4% longer), since the block carried 461.7 against 497.2 Gb/s:
the epoch entries' cover of the 400 ns flush round trip binds the rate,
not clk_rx (at 769 ps, 16 entries gave 428.9 Gb/s and 18 gave 461.7,
section Epoch entries). Its energy rose
5.3% (2,561 against 2,433 nJ): clock network +3.0%, registers +2.1%,
command queues +6.4%, queue state +2.4%. The staging lanes, whose writes
follow the bytes carried per second, fell 4.9%, with pw_valid high 88.3%
of the time against 93.0%. Energy over time gives the same average power
within 0.1%. A workload that kept the fast grade's clk_rx fully loaded
would draw more; the statement of work judges the base grade's figure.

Setup classes on the record layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/setup_classes.tcl`` at the fast grade on the record run's final
database with sign-off's SS parasitics of the fast configuration, func and
capture at SS, then ``scripts/setup_classes.py``: 321 endpoints under
100 ps, none failing (count 0, TNS 0 in every class); func and capture give
the same rows. The nearest classes:

.. list-table::
   :header-rows: 1

   * - Class (func and capture, SS, fast grade)
     - Worst, ps
     - Under 64 ps
   * - clk_rx, queue-state read into the ingress fill counts (macro read)
     - +36.1
     - 8
   * - clk_rx, staging writer (``u_splitter.u_writer``)
     - +54.4
     - 1
   * - clk_rx, offset update (macro read)
     - +55.1
     - 2
   * - clk_rx, ingress issue pointer (macro read)
     - +59.1
     - 2
   * - clk_rx, ingress lookup index; descriptor bank 1 read; descriptor
       slot fill
     - +64.4; +68.4; +69.5 (capture) / +70.0 (func)
     - 0
   * - staging macro writes, ports, others
     - +80.3 and over
     - 0

The worst equals sign-off's +36.1 ps. Against release 1.2's layout
(section Measure first) the descriptor slot fill moved from +12.9 to
+69.5 ps and the staging writes from +23.8 to +80.3 ps; the queue-state
read into the ingress fill counts, +15.2 ps there, is now the nearest class
with 13 endpoints under 64 ps in all classes (457 on release 1.2's layout).

Equivalence and CI trial
------------------------

The CI run of b93b4d8 failed at the equivalence of the placed netlist
(exit 2, undecided after 1,800 s, 157 points open at ``cr_data``), and
``make equiv`` on the same layout here gave the same verdict in 22 minutes.
The completion orderer reads its per-entry tables at a 5-bit index, and
with 18 entries the values 18 to 31, which no state after reset reaches,
read x in the RTL. The same commit's netlist synthesized at 16 entries,
where every index is in range, passed with the old job in 19 s. The job now
lets an x of the reference take whatever value serves (f822b4e; the
reasons are in ``tools/README.rst``, section Equivalence): the placed
netlist passed in 24 s, and a copy with one OAI22 gate in the cone of
``cr_data[0]`` swapped for an AOI22 ended with exit 1 after 25 minutes.

CI trial: ``bash .ci/run`` in a clean clone of 52fd955 with an empty HOME,
beside the setup class run only, 19:26 to 19:57 (31.1 minutes), exit 0;
the equivalence step passed.
