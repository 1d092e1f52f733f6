Timing models against the flat block
====================================

The views were written from the layout of the working tree at b9dd477 with
the flow changes of this issue (hold margin 5 ps with delay cells, ECO on
extracted wires), copied into a build folder of its own. Its DEF is the one
that the sign-off run of the same tree extracted, so the flat side was timed
on sign-off's own parasitics (``parasitics/SS.spef`` and ``FF.spef`` of that
run). In this layout the scan chains hold 746 flip-flops eleven times, 736
once, 747 seven times and 498 in the one clk_cfg chain (``reports/chains.txt``
of the build).

``make abstract-check`` times the block at each corner twice with the func
mode's constraints: flat, on the final netlist and sign-off's parasitics, and
through the timing model, as the one instance of a wrapper with the block's
ports. Each side runs in a session of its own. Every port's setup and hold
slack, or late and early output slack, is compared, and the ports are grouped
as ``constraints/ports.sdc`` lists them. The tolerance is 2 ps, a fifth of
the 10 ps hold uncertainty that a top keeps for a model error, and 16 ps on
the scan ports (below).

First run
---------

The uncommitted scripts ran once as they stood and failed with 4,922
misses. Two causes were separated by timing the flat block a third time, on
the views' own parasitics.

.. list-table:: Slack of the first side minus the second, slow corner
   :header-rows: 1

   * - Sides
     - Input setup
     - Output late
     - Checks over 2 ps
   * - Flat on the router's extraction, flat on sign-off's
     - -13.5 to +2.0 ps
     - -18.3 to +2.3 ps
     - 3,480 of 5,360
   * - Flat and model, both on the router's extraction
     - -22.2 to +15.2 ps
     - -12.6 to +1.3 ps
     - 44, each on a reset, test_two_pulses or a scan port

The views' parasitics came from the router's own extraction, which gave 69,097
nets where sign-off's gives 69,398 with the same rules file and cut
resistances. The difference is in the extractor, and setting the cut
resistances as sign-off does changed no slack. The views' parasitics now come
from the open extractor on the final DEF with sign-off's cut resistances
(``flow/views_extract.tcl``). Its file equals sign-off's but for the date
line (69,398 nets, 713,744 segments, 1,033,844 coupling capacitors). The timing models and
the mode constraints are written on them, so the constraints' reference pins
moved as well.

The pins whose constraints use ``-ignore_clock_latency`` take their arcs from
a model on ideal clocks, and an ideal clock reaches the registers with no
slew. test_two_pulses then read 15.2 ps less setup slack through the model
than flat, and scan_out up to 12.6 ps more. Each ideal clock now gets the
mean slew at the clock pins of the registers that these ports reach (slow:
clk_rx 25.5 ps, clk_pcie 29.8 ps, clk_cfg 31.7 ps).

The reset ports read 31 to 34 ps less slack flat than in the model. Their
worst flat path ends at the select cell of the reset synchronizer
(``u_cfg_reset.u_select/A2``), whose pin input test_mode shuts in the func
mode, so the ``-from`` bound ends there with no check. No model can carry
that end, and it bounds nothing. The flat side takes these ports' setup slack
at the registers' own checks, where the model agrees within 1.4 ps.

Result
------

After the fixes the check passes at both corners::

  abstract_check: model minus flat in ps, tolerance 2 ps, 16 ps on scan_in* scan_out*
  west, segments and descriptors | slow | 677 | 73 | +0.48 rx_seg_tdata[25] | -0.44 rx_seg_tdata[25] | +0.48 rx_dreq_queue[5] | +0.03 rx_dreq_count[1]
  north, scan chains | slow | 40 | 0 | -5.77 scan_in[16] | - | +5.34 scan_out[16] | -
  abstract_check: PASS, 0 misses

.. list-table:: Worst model minus flat, ps (setup, hold, late, early)
   :header-rows: 1

   * - Port group
     - Slow
     - Fast
   * - West, segments and descriptors
     - +0.48, -0.44, +0.48, +0.03
     - +0.49, -0.47, +0.32, -0.17
   * - East, posted writes
     - +0.11, +0.04, +0.70, -0.38
     - +0.06, -0.03, +0.44, -0.33
   * - East, flush reads and completion records
     - +0.11, +0.05, +0.91, -0.38
     - +0.06, -0.03, +0.46, -0.31
   * - South to north, pass-through
     - +0.28, -0.25, +0.48, -0.39
     - +0.31, -0.24, +0.32, -0.34
   * - North, configuration
     - -0.52, +0.64, +1.40, +0.65
     - -0.44, +0.53, +1.04, +0.44
   * - Resets (setup only)
     - -1.38
     - -0.66
   * - test_two_pulses (setup only)
     - +1.12
     - +0.22
   * - Scan chains (setup, late)
     - -5.77, +5.34
     - -1.99, +2.32

A positive figure is a model more pessimistic than the block for setup and
late output, and more optimistic for hold and early output. Of 2,867 ports,
2,702 are timed and 161 unread or constant ports and the four clocks are not.

The scan ports keep a spread of up to 5.8 ps, because one clock transition
per clock stands for the slews at all chain ends of that clock. In the func
mode these ports have no hold check and no clock uncertainty. Their 10 ns
bound serves the rule that shifting starts 15.5 ns after the capture edge,
which keeps 80 ps over the last pulse (5.0 ns), the bound and the 420 ps of
tree. Their tolerance is a fifth of that, 16 ps.

The fault test scales the late clock-to-output arc of pw_valid in a copy of
the slow model by 1.05 and reuses the flat tables. Its first form scaled the
first ``cell_rise`` of the pin, which is the early arc, and the rising edge
is not the earliest, so no slack moved and the test failed. It now scales
both tables of the late arc::

  abstract_check miss: slow pw_valid late: +29.63 ps
  abstract_check: FAIL, 1 misses
  abstract-check-test: PASS, the check failed on the scaled arc of pw_valid

The clock-tree check (``make check-clocks``) on the same layout and
parasitics gave::

  clock_tree SS: PASS (insertion/skew/port offset ps: clk_rx 307/51/17, clk_cfg 286/19/1, clk_pcie 325/42/9)
  clock_tree TT: PASS (insertion/skew/port offset ps: clk_rx 236/42/17, clk_cfg 201/13/1, clk_pcie 238/37/9)
  clock_tree FF: PASS (insertion/skew/port offset ps: clk_rx 197/40/17, clk_cfg 154/11/1, clk_pcie 191/36/10)

In the model's timing of the slow corner the BUFx4_ASAP7_75t_R that the
constraints put at each clock pin gave a transition of 15.5 ps at clk_rx,
15.6 ps at clk_pcie and 32.5 ps at clk_cfg.

Views
-----

``make views`` then read every view back::

  views_check lef/pins: PASS, 2869 pins for 2867 ports of the netlist, by layer {M4 899} {M5 667} {M6 660} {M7 641} {M9 2}; missing 0 , extra 0 , without shapes 0
  views_check spef/slow: PASS, 0 complaints ; loaded nets without parasitics 0 ; 398 drivers without a load
  views_check liberty/corners: PASS, median clock-to-output 474.05 ps slow, 253.94 ps fast

The new extraction leaves the 95 unread input ports out of the parasitics, as
sign-off's does. The read-back counted them as loaded nets without parasitics
until it learned to treat a port net with no load as dangling. By edge, the
abstract's pins are 750 west (431 on M4, 319 on M6), 809 east (468 on M4, 341
on M6), 576 south and 732 north (M5 and M7), with the pass-through pins from
x = 86.1 um to 175.9 um.

The LEF, both Liberty views and the three mode constraints were built twice
from the same layout and were equal but for the router's version line, which
the views now replace with a line naming their generator. The parasitics
differ only in their date line, and are not committed.

Not checked
-----------

The shift and capture modes have no model and were not compared. The
comparison holds for tops that carry the exceptions of the integration guide
(Timed abstract), which the check's model side reads from the block's own
constraints. The macros' views are typical only, so both sides rest on the
same estimate for them. Sign-off's parasitics were taken from a sign-off run
of the same DEF, not from a run of this check's own build folder. Sign-off's
rebuilt check on the committed views was not run, because a whole sign-off
run held the machine.

Release layout
--------------

The check ran again on the layout of a clean checkout of d1f1357, which
carries the per-GPU tag generation of 4647f50 and the core at 52.5%, with
sign-off's parasitics of a partial sign-off run of that build
(``make abstract-check SIGNOFF_PARASITICS=...``). Every functional port group
stays within 0.8 ps at both corners, but one reset port misses the
tolerance by 0.01 ps::

  resets, asynchronous and bounded in the crossings | slow | 3 | 0 | -2.01 rst_pcie_n | - | - | -
  north, scan chains | slow | 40 | 0 | -6.69 scan_in[15] | - | +7.13 scan_out[14] | -
  abstract_check miss: slow rst_pcie_n setup: -2.01 ps
  abstract_check: FAIL, 1 misses

.. list-table:: Worst model minus flat on the release layout, ps (setup, hold, late, early)
   :header-rows: 1

   * - Port group
     - Slow
     - Fast
   * - West, segments and descriptors
     - +0.63, -0.66, +0.49, -0.40
     - +0.72, -0.76, +0.23, -0.37
   * - East, posted writes
     - +0.11, -0.03, +0.59, +0.04
     - +0.06, -0.03, +0.34, -0.30
   * - East, flush reads and completion records
     - +0.08, +0.05, +0.58, +0.04
     - +0.06, -0.02, +0.35, -0.16
   * - South to north, pass-through
     - +0.35, -0.20, +0.39, -0.07
     - +0.33, -0.24, +0.28, -0.22
   * - North, configuration
     - -0.28, +0.43, +1.11, +0.40
     - -0.22, +0.39, +0.88, +0.28
   * - Resets (setup only)
     - -2.01 (miss)
     - -1.20
   * - test_two_pulses (setup only)
     - +0.39
     - +0.11
   * - Scan chains (setup, late)
     - -6.69, +7.13
     - +2.08, +3.39

The figures are the model's setup or recovery time minus the flat block's,
so a negative figure is a model that gives more slack than the block. The
miss was therefore on the unsafe side: the model gave rst_pcie_n 2.01 ps more
recovery slack than the flat block (slack 1003.82 ps against 1001.80 ps at
SS). An earlier version of this record said the opposite; that was wrong.
``make abstract-check-test`` exited 2 on this layout (a miss besides the
planted one). Both are mended in the next section.

Clock slews of the models on ideal clocks
-----------------------------------------

The cause was traced on a rebuild of the release layout in the project's own
build folder (the flow of 64166b4, whose flow inputs are those of 7d26875;
the views rebuilt from it equalled the committed ones byte for byte), where
``make abstract-check`` repeated the miss to the hundredth of a picosecond.
On the layout that the build folder held before that rebuild, the sign-off
tool's own extraction (``signoff run --only slack`` with an output folder of
its own) gave an SS parasitics file equal to the views' file of that layout
but for its date line, so the parasitics play no part.

The reset ports take their arcs from a model on ideal clocks, and each ideal
clock had one transition: the mean late slew, of either edge, over the clock
pins of every register that the latency-free ports reach (clk_pcie 32.02 ps
at SS). A recovery check at a port's input takes the capturing clock's early
slew of its active edge instead. At rst_pcie_n's register
``u_pcie_reset.stage[1]`` the tree gives 30.92 ps late and 25.47 ps early on
the rising edge. Timed on ideal clocks with the same port constraints:

.. list-table:: rst_pcie_n at SS, flat block on ideal clocks against propagated
   :header-rows: 1

   * - Clock transition
     - Recovery slack, ps
   * - Propagated tree (flat side of the check)
     - 1001.80
   * - 32.02 ps, the old mean (late, every register)
     - 1003.91
   * - 30.92 ps, late rising at its own register
     - 1003.55
   * - 25.47 ps, early rising at its own register
     - 1001.80

The early rising slew at each port's own register gave the propagated slack
exactly for all four ports (rst_rx_n 836.57, rst_cfg_n 1655.99,
test_two_pulses 705.11 ps). ``flow/views_corner.tcl`` therefore sets each
ideal clock's transition rise and fall, early and late apart, from the
tree's slews at the registers' clock pins, and gives each reset port and
test_two_pulses a model of its own on the slews of its own registers
(``VIEW_OWN_MODEL_PORTS``); the scan ports share one model on the mean slews
of their registers. Each pin group is taken from its model with its table
templates renamed after it.

Result of ``make abstract-check`` on the same layout with the new models
(commit 6e7c9d1)::

  resets, asynchronous and bounded in the crossings | slow | 3 | 0 | +0.19 rst_cfg_n | - | - | -
  north, scan chains | slow | 40 | 0 | -4.09 scan_in[15] | - | +6.85 scan_out[14] | -
  static test inputs | slow | 1 | 0 | +0.18 test_two_pulses | - | - | -
  resets, asynchronous and bounded in the crossings | fast | 3 | 0 | +0.11 rst_cfg_n | - | - | -
  north, scan chains | fast | 40 | 0 | +2.69 scan_in[12] | - | +3.25 scan_out[14] | -
  static test inputs | fast | 1 | 0 | +0.09 test_two_pulses | - | - | -
  abstract_check: PASS, 0 misses

The functional port groups are unchanged (within 0.76 ps at both corners).
rst_pcie_n moved from -2.01 to +0.09 ps at SS; the reset ports now lie within
0.19 ps and test_two_pulses within 0.18 ps, each on the safe side. The scan
ports' worst setup moved from -6.69 to -4.09 ps. ``make abstract-check-test``
passes again: its one miss is the planted arc (``slow pw_valid late: +28.75
ps``). The rebuilt LEF and mode constraints are unchanged; only the two
Liberty models changed, in the pin groups of these 44 ports.

The scan ports still share one model, so a chain end whose register's slew
lies away from the mean of the 40 is off by up to 6.85 ps, inside the scan
tolerance of 16 ps. A model for each of them would take 40 more runs of the
model writer a corner (about half a minute each), which was not tried.
