Power and area recovery
=======================

Release 1.1 (6e7c9d1) and commit 5721cab meet every target of the statement
of work, but the flow spent cells and power that no target needed. This
record measures where they went, by class and cause, and gives each change
its before and after figures. Power figures rest on the macros' typical-only
Liberty views and the fixed per-macro figures of the limits, so they are
estimates.

Measurement of 5721cab
----------------------

A clean build of 5721cab (``make final`` with ``build/`` empty, 8 router
threads) gave 66,123 cells besides fill and taps, as the record run did, and
``signoff run --only power,slack`` on it gave the record's figures: 242.5 mW
on the workload (func, TT), setup +102.1 ps and hold +6.8 ps.
``scripts/power_classes.py`` splits sign-off's power by class from the power
folder's instance list:

.. list-table:: Power on sign-off's workload, 5721cab
   :header-rows: 1

   * - Class
     - Power
   * - Macros, fixed figures of the limits (3 or 4 mW each)
     - 84.0 mW
   * - Macros, their Liberty (internal power of every clock edge)
     - 123.8 mW
   * - Registers
     - 15.8 mW
   * - Clock network
     - 7.8 mW
   * - Logic
     - 10.1 mW
   * - Hold delay cells
     - 1.0 mW
   * - Leakage of the cells
     - 0.1 mW
   * - Total (sign-off's ``power_mw``)
     - 242.5 mW

The macros' Liberty charges internal power on every edge of every clock
pin, whether the macro is accessed or not. The activity of the same run
gives the share of the workload on which each port's enable is high:

.. list-table:: Macro power of the Liberty and access share, 5721cab
   :header-rows: 1

   * - Macro
     - Each
     - Write or chip enable high
     - Read enable high
   * - Command queue (8)
     - 6.05 mW
     - 3.0 to 6.4%
     - 72.8 to 87.7%
   * - Staging lane (8)
     - 6.05 mW
     - 69.3%
     - 83.1%
   * - Queue state (2)
     - 6.59 mW
     - 69.4%
     - 100% (read in every cycle)
   * - Descriptor bank (2)
     - 3.36 mW
     - 2.3 to 2.4% (chip enable)
     - 
   * - Record bank (2)
     - 2.82 mW
     - 3.4% (chip enable)
     - 

A command queue reads its head word in every cycle until the word is taken,
because the word counts as there only once its write pointer has passed the
synchronizer, so its read enable is high most of the time by design.

``make cell-classes`` counts the cells that each stage adds, by the cause
that their names give:

.. list-table:: Cells added by stage and cause, 5721cab
   :header-rows: 1

   * - Stage
     - Cells after
     - Added
   * - Synthesis, floorplan, scan
     - 50,663
     - 
   * - Stitch
     - 50,643
     - (20 removed)
   * - Placement
     - 58,791
     - 4,783 of timing-driven placement, 2,697 port buffers, 813 tie cells,
       35 slew buffers (180 removed)
   * - Clock trees
     - 59,668
     - 862 tree buffers, 12 balance delays, 3 clock port buffers
   * - Repair
     - 63,228
     - 3,559 hold cells, 1 slew buffer
   * - Global routing
     - 65,275
     - 2,038 hold cells, 9 slew buffers
   * - ECO
     - 66,123
     - 839 hold cells, 7 slew buffers, 2 test port buffers

``make hold-classes`` follows each hold cell forward to the endpoint that it
serves:

.. list-table:: Hold cells by endpoint class, 5721cab
   :header-rows: 1

   * - Endpoint class
     - Cells
     - Cause
   * - Register D pins behind input ports
     - about 2,900 of 3,250
     - The inputs count from the mean clock arrival with a minimum delay of
       0, so a register whose clock comes late against the reference pin
       needs delay on every bit: the ingress entries (2,121 cells), each
       entry behind its own clock gate, the south pass-through stage (620)
       and the descriptor port register (129).
   * - Scan links (QN to SI)
     - 2,504
     - In shift the three trees run on scan_clk, and a link between
       registers of two clock leaves sees their skew.
   * - Macro inputs
     - 629
     - The macros' hold time of 50 ps.
   * - Output ports
     - 31
     - The launching register early against the reference pin.
   * - First scan inputs
     - 22
     - The scan_in ports against the mean arrival of scan_clk.

Across the classes, about 2,300 of the cells pad endpoints that already met
the margin: the ECO's 839 (RSZ-9495: 1,138 endpoints met hold, none under
the margin) and most of the 2,038 of global routing, where 372 endpoints
missed the margin. Port buffers that repair sized into delay cells (657)
add no cell and are not counted.

Hold cells at their causes
--------------------------

*Padding.* The router's own option that pads no endpoint already meeting
the margin (``HOLD_REPAIR_OPTIONS`` in ``tools/tools.mk``) now goes to every
hold repair of the flow, with the margins unchanged (5 ps before routing).

*ECO on sign-off's parasitics (E3).* The ECO and final stages no longer
time on the router's extraction: ``extract_wires`` writes the database's DEF,
extracts it with OpenROAD, the rules file and sign-off's cut resistances
(``flow/extract.tcl``, which the views use too), and reads the SPEF back.
After the ECO's route the layout is extracted again and hold repaired again
until no endpoint is under the margin. On 5721cab's netlist (build
``/var/cache/e3``, 4 router threads) the ECO at 3 ps needed one pass (5 hold
cells, worst +3.11 ps), and the layout held 3,292 hold cells against 6,436.
Sign-off (``slack``, ``electrical``, ``clocks`` only) then failed hold by
0.001 ps at func FF and capture FF on rdc_s_data[536] to its south register,
which the router read at +3.49 ps on the same SPEF.
``scripts/compare_signoff_slacks.py`` compares the router's endpoint slacks
on the ECO's last SPEF (``scripts/compare_extraction.tcl``) with sign-off's:

.. list-table:: Router hold slack less sign-off's, one SPEF, layout of the ECO at 3 ps
   :header-rows: 1

   * - Endpoints
     - Count
     - Median
     - 99th percentile
     - Range
   * - sign-off hold under 30 ps
     - 28,552
     - +0.00 ps
     - +3.54 ps
     - -10.28 to +5.19 ps
   * - sign-off hold under 15 ps
     - 7,262
     - +0.00 ps
     - +3.56 ps
     - -4.11 to +3.59 ps

What is left of the difference is the two timers' delay calculation, and it
reaches 5.2 ps, so the ECO's margin is now 6 ps.

*Scan links (E2).* A stage after the clock trees (``flow/restitch.tcl``)
orders each domain's chains again by clock leaf, with the chains' lengths
and scan ports kept and no chain ending on a synchronizer's first stage;
links over 10 um get a buffer beside the launching flop (run record
``scan_order``). ``make check-chains`` runs the chain rules of the floorplan
check on the final database, and ``make checks-test`` plants a chain that
ends on a first stage, which it fails.

*Output ports.* In the layout of the gated netlist with padding (build of
d488533 with the flow of 5721cab), 862 hold cells served output ports, 741 of
them rdc_n_data. The shift mode's outputs count from the mean arrival of
scan_clk over all three trees, and the register nearest that mean, the
reference pin, lay in the clk_rx tree. The north pass-through registers'
clock arrived 48 ps before it at FF, and the reconvergence credit was 1.9 ps
against 17.0 ps in 5721cab's layout, where the reference pin was a clk_pcie
register. The padding then put three delay cells on each bit. Without the
padding, 186 cells served outputs in the first integrated layout and 49 in the
final one. A step that
delayed the leaves of output registers towards the domain's mean was tried
and found no leaf that clocks output registers alone, so it was left out.

Tie cells
---------

``flow/ties.tcl``, run in the placement stage after the design repair,
shares one tie cell among up to 16 neighbouring tied pins of a macro within
25 um, places it beside the middle of its pins and keeps its net from later
repairs (run record ``tie_cells``, where the bounds are derived). The
integrated layout holds 74 tie cells against 815.

Clock gating of the macros (E1, E5)
-----------------------------------

Each memory wrapper now clocks its macro through ``rbs_clock_gate`` per
port, enabled by that port's own enable, with scan_en as the test enable
(commit d488533, the RTL change after the freeze that the specification
lists with this power report as its reason). The queue-state read port is
read in every cycle by design and keeps its clock; gating it would put the
issue decision, the worst setup path, on the gate's enable. Synthesis infers
no gates. On the flow of 5721cab with only that change (build of the
working tree at d488533, sign-off ``power`` and ``slack`` only):

.. list-table::
   :header-rows: 1

   * - Figure
     - 5721cab
     - Gated macro clocks
   * - power_mw on the workload
     - 242.5 mW
     - 188.9 mW
   * - Macros, their Liberty
     - 123.8 mW
     - 70.2 mW
   * - Every clock gate of the block
     - 0.09 mW (173 gates)
     - 0.16 mW (211 gates, 38 of them at the macros)
   * - Sign-off slack, every mode, SS and FF
     - 63 of 63 items
     - 63 of 63 items; worst setup +54.1 ps (func SS, queue-state read to
       an ingress entry's fill count)
   * - Hold cells (padding still on)
     - 6,436
     - 7,499

The gates' enables are timed by sign-off's slack check in every mode and
repaired by the flow in every scene; the project's clock tree check keeps to
insertion, skew and port offset. The queue-state macros' read clock, which
stays free, now arrives later against the ingress registers that the worst
path ends on, which took that path from +102.1 to +54.1 ps. Registers whose
clock toggles while their data holds (configuration copies, descriptor slots
between refills, counters) were not gated: at 15.8 mW for all registers,
the macros alone brought the workload under 200 mW.

Footprint of the views
----------------------

The floorplan puts the die's lower left corner at the origin with the same
size, and the views check compares the LEF's SIZE and ORIGIN with the final
DEF's die, failing on a copy whose die is moved by (0.052, 0.160) um (run
record ``footprint``). The LEF of the integrated layout gives SIZE 232.042 by
145.21 um at the origin, the die of the DEF.

The integrated flow
-------------------

Every change above together, with the ECO's margin first at 6 ps (flow of
ebaa444, build ``/var/cache/g3``, 8 router threads), gave 61,293 cells,
2,357 hold cells and 74 tie cells. Sign-off's ``slack``, ``electrical``,
``power``, ``ir``, ``lvs``, ``equiv`` and ``gatesim`` passed on it, with the
worst hold +0.50 ps (shift FF, a scan input) and 188.2 mW on the workload.
Two faults showed there:

* The scan shift simulation on the final netlist failed on chains 6 and 17
  (96 of 960 bits): each chain's output came out inverted, while the chain
  check, which follows inverters, and equivalence, with scan_en at 0,
  passed. The restitch had kept the end of the old chain's way to scan_out,
  and that end held one or three of placement's repair inverters, whose
  partners stayed with the old last flop. The new last flop now drives the
  scan_out port buffer itself, and the old inverters go with the old net
  (ab3be25). With that change the simulation passes on all 20 chains.
* On that layout's SPEF the router read hold up to 7.4 ps above sign-off's
  on paths from input ports (scan_in to the first scan inputs in shift, and
  604 data inputs at the fast corner), 4.6 ps at the 99th percentile
  elsewhere, so the 6 ps margin did not cover the difference. The margin is
  now 8 ps (e0c197b).

With the fix and the 8 ps margin (flow of e0c197b, build ``/var/cache/g5``,
8 router threads, the layout of the committed views) the ECO needed one pass
(82 hold cells, worst +8.13 ps on the open extractor's SPEF), and the layout
holds:

.. list-table:: Hold cells by endpoint class, before and after
   :header-rows: 1

   * - Endpoint class
     - 5721cab
     - Flow of e0c197b
     - What the cause needs
   * - Registers behind input ports, and other register inputs
     - 3,250
     - 1,521
     - One or two delay cells a bit where the register's clock comes late
       against the inputs' reference pin: the ingress entries behind their
       clock gates, the south pass-through stage, the descriptor port
       register
   * - Macro inputs
     - 629
     - 673
     - A delay cell a pin for the 50 ps hold time (584 pins in the first
       integrated layout)
   * - Output ports
     - 31
     - 49
     - The launching register early against the reference pin
   * - Scan links
     - 2,504
     - 15
     - Links across clock leaves that the order could not avoid
   * - First scan inputs
     - 22
     - 9
     - scan_in against the mean arrival of scan_clk
   * - Total
     - 6,436
     - 2,267
     - No padding: every cell serves an endpoint under the margin

The macro inputs now see gated clocks, which the tree balances with the
rest. Their hold cells went from 629 to 673, 44 more, against the plan's
bound of no more than before; the rest of the classes fell by far more.

Endpoint by endpoint on the final layout (E3): the ECO's last pass read
the open extractor's SPEF of the final layout, and the router's endpoint
slacks on it (``scripts/compare_extraction.tcl`` on the build of e0c197b)
against sign-off's of the record run of 7e90d1f, whose DEF is byte for byte
the same:

.. list-table:: Router hold slack less sign-off's, final layout
   :header-rows: 1

   * - Endpoints
     - Count
     - Median
     - 99th percentile
     - Range
   * - sign-off hold under 30 ps
     - 41,756
     - +0.00 ps
     - +4.83 ps
     - -10.08 to +6.81 ps
   * - sign-off hold under 15 ps
     - 2,200
     - +4.77 ps
     - +4.85 ps
     - -3.64 to +6.81 ps

Every difference stays under the 8 ps margin, and sign-off's worst hold is
+3.38 ps (func and capture FF, pw_gpu_ready to its input register).

Record run of 7e90d1f
---------------------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` in a clean clone of commit
7e90d1f with ``build/`` empty and an empty HOME (00:51 to 02:50, about two
hours beside a CI trial) rebuilt the layout, whose final DEF is byte for
byte that of the build of the committed views, and ended::

    PASS  rebuilt      6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       27 of 27 items passed
    SIGNOFF PASS elbaite_rbs: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed: the scan shift through all 20 chains, the chain
check on the final database (764 links between clock leaves, 14 delay cells
on links), the reset check, the clock trees at SS, TT and FF (clk_rx
285/55/14 ps, clk_pcie 271/39/11, clk_cfg 280/19/1 at SS, insertion, skew
and port offset), the layout targets (SLVT 4.1%, 52.4% at the start), the
input registers, the abstract check (functional ports within 1.09 ps,
resets 0.18 ps, scan ports 5.42 ps) and its fault test, and the views
check's fault test on the moved die. ``runs/signoff.csv`` is from this run.

.. list-table:: Targets of release 1.2 against release 1.1 and the head
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 7e90d1f
     - Target
   * - Cells besides fill and taps
     - 66,123
     - 61,045
     - at most 63,500
   * - Hold delay cells
     - 6,436
     - 2,267
     - at most 4,000
   * - Tie cells
     - 815
     - 74
     - at most 100
   * - power_mw on sign-off's workload (estimate)
     - 242.5 mW
     - 188.3 mW
     - at most 200 mW
   * - LEF SIZE against the die
     - 232.094 x 145.37 against 232.042 x 145.21 um
     - 232.042 x 145.21 um, both at the origin
     - equal
   * - Worst setup and hold (sign-off)
     - +102.1 ps, +6.8 ps
     - +55.3 ps, +3.4 ps
     - no negative slack
   * - Static drop, VDD and VSS
     - 1.88%, 1.72%
     - 1.23%, 1.11%
     - at most 2.5%

The power of 188.3 mW splits into 84.0 mW of fixed macro figures, 70.2 mW of
the macros' Liberty (command queues 2.48 mW each, staging lanes 4.78,
queue state 5.60, descriptor and record banks 0.21 and 0.22), registers
15.8, clock network 7.7, logic 9.8 and hold cells 0.6 mW.

A CI trial of 7e90d1f in a clean clone with an empty HOME passed every
step, the clock controller simulation (240 capture sequences, planted fault
caught) and equivalence of the placed netlist included, in 20.6 minutes
beside the record run.

Macro clock gates moved up the tree (tried, not kept)
-----------------------------------------------------

A first attempt at the macro inputs' 44 extra hold cells, on 2026-12-24,
after the record run. The hold paths of the three macro groups that grew
most (descriptor banks 13 to 100 cells, command queue 3's write data 0 to
30, the low queue-state macro 0 to 13), read in func at FF on the layouts
of 5721cab and 7e90d1f, showed the gated macro clock behind its leaf
buffer, the wrapper's clock gate and the buffer that the tree builder puts
after the gate: descriptor bank 1's clock pin at 179.9 ps against 177.1
before, while its launching registers' leaf moved from 160.4 to 150.4 ps.
The change to the clock tree stage moved each macro's clock gate up the
tree, one level at a time, while that brought the macro's arrival nearer
the tenth percentile of its domain's register arrivals and no earlier than
its earliest register, so that the skew would not grow. Taking out the
buffer behind each gate was tried first in the same stage and made every
macro later (the gate alone drives the pin more slowly), so it was dropped.

At the tree stage (estimated wires, SS) the macros already sat inside the
registers' spread: clk_rx registers from 184.9 to 208.3 ps after the
controller output, tenth percentile 189.2, its macro pins from 167.5 to
209.7 ps; clk_pcie registers from 164.2 to 187.5 ps, its macro pins from
164.4 to 186.3 ps. Four gates moved up one level (queue-state high write,
descriptor bank 1, staging lane 7 write, staging lane 0 read); for the rest
a level up would have passed the earliest register or moved away from the
target. The
flow from the tree stage to the final layout (build ``/var/cache/x1``, the
placement of the record run, 8 router threads):

.. list-table:: Hold cells by endpoint class, macro gates moved up
   :header-rows: 1

   * - Endpoint class
     - 5721cab (gates absent)
     - 7e90d1f
     - Gates moved up
   * - Macro inputs
     - 629 (579 pins)
     - 673 (627 pins)
     - 631 (598 pins)
   * - Registers
     - 3,250
     - 1,521
     - 1,581
   * - Output ports
     - 31
     - 49
     - 127
   * - Scan links and first scan inputs
     - 2,526
     - 24
     - 21
   * - Total
     - 6,436
     - 2,267
     - 2,360

The macro inputs came to 631, still 2 above the plan's bound, while the
whole layout gained 93 hold cells and 258 cells (61,303 besides fill, taps
and macros); the router's final setup rose from +54.9 to +60.4 ps and its
hold was +8.2 ps against +8.1. Moving four gate pins onto higher tree nets changed
the tree's loads enough to move the other classes by more than the macro
class gained: the output ports alone went from 49 to 127, within the range
of 49 to 186 that earlier layouts of the same flow gave (section The
integrated flow). The change was not kept. What the three layouts show is
that the macro class follows the draw of the tree by tens of cells (579,
627 and 598 macro pins with a cell), so a bound of no more than before is
not decided by one layout; the cause that each macro pin needs a cell, the
macros' 50 ps hold time against a launching register of the same tree,
stays.

Registers behind input ports: their clocks read, not changed
------------------------------------------------------------

The largest class left, 1,521 hold cells on registers fed from input ports
in the record run of 7e90d1f, lies almost whole on three groups: the
ingress entries' stored data and keep bits (666), the south pass-through
stage (559) and the ingress descriptor pin word and queue (109). Their paths, read
on that layout in func with sign-off's parasitics (the open extractor's
SPEF of the final DEF):

* Setup slack at these registers is large: 125.1 ps at SS on the ingress
  entries, 249.0 ps on the south stage, 186.0 ps on the descriptor pin.
* Their clocks at SS (late arrival) sit near the domain's mean: the
  ingress entries' median 336.6 ps against clk_rx's register mean of
  328.2 ps, the south stage's median 333.7 ps against clk_pcie's 335.9 ps.
* One south bit at FF, rdc_s_data[0] to u_passthrough.u_south.q[0]: the
  input delay counts from the reference register's early clock, 149.2 ps;
  the capturing register's late, derated clock is at 168.1 ps, and the
  hold uncertainty of 10 ps and the register's hold time of 5.2 ps come on
  top, so the data must arrive 34.1 ps after the reference. The port's
  path (input buffer and one AND gate) takes 25.5 ps, so the bit needs one
  delay cell (21.9 ps here) even though its register is clocked within a
  few picoseconds of the mean.

So these cells follow from the inputs' minimum delay of 0 at the mean
arrival, the 10 ps hold uncertainty of the constraints and the derates,
not from registers that the tree clocks late. Clocking the groups about
15 ps ahead of the mean would save most of them, within the clock tree
check's port offset of 30 ps. A step in the clock tree stage tried that on
the record run's placement (build ``/var/cache/x2``): it moved the highest
clock gate or buffer whose subtree clocks port registers alone up the
tree, one level at a time, aiming 12 ps ahead of the domain's mean and no
further than 22 ps ahead for any of its registers, and rejected a move
that made the rest of the tree more than 1 ps later on average. On the
tree's estimated wires the drivers were one buffer above 2,340 ingress
registers (mean 202.0 ps from the controller output against the domain's
196.8 ps), the descriptor pin gate (200.5 ps), and one buffer and ten
leaves above the south stage (171.8 to 175.9 ps against 176.7 ps); no move
met all three conditions, so nothing changed, and the run was stopped at
the tree stage. A first version that moved each leaf buffer on its own
loaded the nets above so much that the later leaves came at up to 450 ps;
it was stopped at the same stage. Neither was kept. Pulling the port
registers ahead needs a tree built for it (a branch of its own, started
early), which was not tried.

Macro inputs at a hold margin of their own
------------------------------------------

The ECO's margin of 8 ps came from the largest difference between the
router's hold slack and sign-off's on one SPEF, which was on paths from
input ports. Split by endpoint class (``scripts/compare_signoff_slacks.py``
with the endpoints sorted by kind; the router's slacks of the build of the
flow of e0c197b on the open extractor's SPEF of its final layout, against
sign-off's of the release run of 6b8b46f, whose DEF is the same), for the
endpoints that sign-off puts under 15 ps at FF:

.. list-table:: Router hold slack less sign-off's, by endpoint class, FF
   :header-rows: 1

   * - Endpoints
     - Count
     - Median
     - 99th percentile
     - Range
   * - Macro inputs
     - 466
     - +0.00 ps
     - +0.76 ps
     - -3.64 to +0.77 ps
   * - Registers behind input ports (ingress, south stage, descriptor pin)
     - 1,276
     - +4.78 ps
     - +4.85 ps
     - -1.74 to +4.86 ps
   * - Other register inputs
     - 151
     - +0.04 ps
     - +4.83 ps
     - -1.90 to +4.84 ps
   * - Scan inputs (SI)
     - 300
     - +0.00 ps
     - +6.72 ps
     - -0.04 to +6.81 ps

The macro inputs, the second class of hold cells, thus need a margin of
under 1 ps where the ports' registers need 5 and the first scan inputs 7.
Both repairs (before routing at 5 ps, in the ECO at 8 ps) now give the
macro inputs a margin of 2 ps, through the hold uncertainty at the macros'
clock pins: the constraints' 10 ps less the difference of the margins (7 ps
before routing, 4 ps in the ECO), set in every mode for the rest of the
stage (26a32ca). Sign-off and the written constraints keep 10 ps.

From the record run's restitched database (build ``/var/cache/x3``, the
flow of 26a32ca, 8 router threads), the repair before routing inserted
1,935 hold cells against 2,025, and the ECO needed one pass (29 cells,
router worst hold +2.2 ps on the macro inputs, setup +56.4 ps):

.. list-table:: Hold cells by endpoint class, macro inputs at 2 ps
   :header-rows: 1

   * - Endpoint class
     - 5721cab (gates absent)
     - 7e90d1f
     - Flow of 26a32ca
   * - Macro inputs
     - 629 (579 pins)
     - 673 (627 pins)
     - 566
   * - Registers
     - 3,250
     - 1,521
     - 1,534
   * - Output ports
     - 31
     - 49
     - 46
   * - Scan links and first scan inputs
     - 2,526
     - 24
     - 24
   * - Total
     - 6,436
     - 2,267
     - 2,170

The macro inputs now need 566 cells, 63 under the plan's bound of 629, and
the layout 60,952 cells (``make cell-classes``; the specification's size
table follows this build). The views and the layout picture were rebuilt
from it (b238129).

Record run of b238129
---------------------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` in a clean clone of commit
b238129 with ``build/`` linked to an empty folder and an empty HOME (06:05
to 07:52) rebuilt the layout, whose final DEF is byte for byte that of the
build of the committed views (``/var/cache/x3``), and ended::

    PASS  slack        63 of 63 items passed, 1476 s
    PASS  power        6 of 6 items passed, 1769 s
    PASS  ir           2 of 2 items passed, 2018 s
    PASS  exceptions   3 of 3 items passed, 4190 s
    PASS  clocks       27 of 27 items passed, 4191 s
    SIGNOFF PASS elbaite_rbs: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: 60,952 cells, power_mw 188.28 (an estimate, typical-only macro
views), setup +56.7 ps, hold +2.2 ps (func, shift and capture FF, at
descriptor bank 0's write data from store_word[22], the macro inputs'
2 ps margin), drop 1.23%, utilisation 59.5%. Every own check passed: scan
shift through 20 chains, the chain check (15 delay cells on links), the
reset check, the clock trees (clk_rx 286/55/13, clk_cfg 280/19/1, clk_pcie
272/39/10 ps at SS), the layout targets (SLVT 4.4%), the input registers,
the abstract check and its fault test, and the views check's fault test.
``runs/signoff.csv`` is from this run. The head has not been released.

What was not done or missed
---------------------------

* Release 1.2 was run after this record was written: commit 6b8b46f,
  which carries it, gave SIGNOFF PASS with nothing open in a ``--release``
  run (run record ``release``, section Release 1.2).
* In release 1.2 the macro inputs' hold cells rose from 629 to 673,
  against the plan's bound of no more than before. Moving the macros' clock
  gates up the tree gave 631 with 93 more hold cells in all and was not
  kept (section Macro clock gates moved up the tree); a hold margin of 2 ps
  at the macro inputs, from the measured difference to sign-off, gave 566
  (section Macro inputs at a hold margin of their own). That change is in
  the head, not in release 1.2.
* The registers fed from input ports still need 1,521 hold cells, one a
  bit for the inputs' minimum delay of 0 at the mean arrival, the 10 ps
  hold uncertainty and the derates; a step that moved their clock drivers
  up the tree found no move within the port offset bound (section
  Registers behind input ports).
* Registers were not clock gated, and the queue-state read clock and the
  command queues' head reads run on 73 to 100% of the cycles.
* A new mutant survives (a read clock gate held open), which only power
  shows (run record ``mutant_survivors``).
* The worst setup fell from +102.1 to +55.3 ps (the orderer's
  soonest-deadline compare into after_last in the record run; the
  queue-state read into an ingress fill count at +54.1 ps with the gating
  alone).
