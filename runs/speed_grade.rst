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
