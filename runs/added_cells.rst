Cells added after synthesis
===========================

Synthesis gives 49,488 cells (tie cells included, macros not). The routed
layout of the flow before this change (commit 32c6b22) held 70,457 cells
besides fill and taps, so about 21,000 cells, 43% of the netlist, came after
synthesis, against the 6,000 to 18,000 that the plan expected for the trees
and hold repair. ``make cell-classes`` lists the cells of each stage's
database and counts those new at a stage by the cause that their name gives
(``scripts/cell_list.tcl``, ``scripts/cell_classes.tcl``).

Before
------

Counted on the databases of the flow of 32c6b22, which are not kept:
placement added 5,498 buffers of timing-driven placement, 2,695 port
buffers and 186 slew buffers, the clock trees about 930 cells, and hold
repair 9,564 buffers at the repair stage, which global routing brought to
11,985 (BUFx2 7,596 and BUFx4 4,312, since the delay cells were barred).
Hold repair was the largest class by far. Its paths showed three causes:

* The shift mode timed hold from every functional input to its register's
  D pin, although every scan flip-flop takes SI while shifting: 3,063
  endpoints, on average 35 ps short, because the port registers' clock
  arrives 23 to 30 ps after the mean arrival from which the 0 ps minimum
  input delay counts.
* The hold margin was 15 ps on top of the 10 ps hold uncertainty, which
  pulled about 4,000 scan links (QN to SI, mostly met) into repair.
* Only BUFx2 and BUFx4 could be used, since ``DONT_USE`` bars every cell
  under one drive strength for pin access, and the delay cells HB1 to HB4
  give three to four times a buffer's delay per area.

Fixes
-----

* The shift mode drops the hold check from the functional inputs, with
  ``make check-inputs`` proving that every such input ends on a scan
  flip-flop's D pin (exception table of the specification). Sign-off then
  refused a port timed for setup with its hold cut, so the exception now
  drops setup as well, which changes no repair (run record
  ``closure_signoff``).
* The margins were derived again: 5 ps before routing, since the
  uncertainty already stands for the tree's variation, and 3 ps in the ECO
  on extracted wires, from the measured difference between the router's and
  sign-off's extraction (run record ``extraction``).
* Hold repair alone may use the delay cells HB1xp67 to HB4xp67 (RVT).

On the repair database of the old flow the three fixes, tried one by one,
gave 9,564 hold buffers at 15 ps, 8,285 with the shift exception, 5,563 with
a 5 ps margin as well, and 3,773 delay cells with all three (worst hold
+6.6 ps, setup +30.8 ps on placement estimates).

After
-----

The databases of the clean ``make signoff`` of commit 85003ea (8 router
threads; its final DEF equals byte for byte the one that the working tree
built before the commit):

.. list-table:: Cells new at each stage, by cause
   :header-rows: 1
   :widths: 18 12 70

   * - Stage
     - Cells after
     - Added (removed)
   * - Synthesis, floorplan, scan swap
     - 49,488
     - none
   * - Scan stitch
     - 49,468
     - (20)
   * - Placement
     - 57,802
     - 4,983 buffers and inverters of timing-driven placement, 2,691 port
       buffers and 2 for the ports that the functional mode holds constant,
       812 tie cells for macro pins, 26 slew buffers; (180)
   * - Clock trees
     - 58,868
     - 1,055 tree buffers, 8 balance delays, 3 clock port buffers
   * - Repair
     - 61,748
     - 2,852 hold delay cells (HB1 1,118, HB3 804, HB4 464, HB2 399), 186
       gates of setup restructuring, 3 slew buffers; (161)
   * - Global routing
     - 63,799
     - 2,050 hold delay cells (HB1 2,037), 1 slew buffer
   * - Detailed routing
     - 63,799
     - none
   * - ECO
     - 65,104
     - 1,292 hold delay cells (HB1), 11 slew buffers, 2 buffers on long
       nets of the test ports' cone
   * - Final
     - 65,104
     - none

Hold repair adds 6,194 delay cells in all, about half the buffers of
before, and resizes 1,352 of the 2,693 port buffers into delay cells at no
cost in cells. The routed layout holds 65,104 cells against 70,457, and
15,616 cells (32% of the netlist) come after synthesis against about 21,000.

Of the 2,050 delay cells of global routing, 875 sit ahead of output port
buffers and about 600 ahead of SI pins; global routing found 181 endpoints
under the 5 ps margin, and the router pads endpoints that meet the margin
narrowly as well. In the ECO at 3 ps no endpoint was under the margin at
all: the 1,292 cells are that padding alone (1,730 endpoints, message of the
router in ``tools/README.rst``). At an 8 ps ECO margin the same stage added
1,984.

What remains
------------

The largest class is now the buffers of timing-driven placement (4,983),
which mend real setup paths: placed without them, the same netlist showed
-203 ps on clk_pcie before repair, which setup repair would then have had to
mend. The next class is hold padding. Turning the router's padding off, and
holding the margin before routing at 0 ps now that the ECO repairs on
extracted wires, would each remove about 1,300 to 2,000 cells; neither was
run.

Hold, setup and power before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (70ccd9d, clean run)
     - After (85003ea, clean run)
   * - Cells besides fill and taps
     - 70,457
     - 65,104
   * - Cell area
     - 10,731 um2 (sign-off)
     - 10,203 um2 (cell lists, fill and taps left out)
   * - Worst setup (sign-off)
     - +22.1 ps
     - +80.2 ps
   * - Worst hold (sign-off)
     - +8.1 ps
     - +7.2 ps
   * - Static drop (sign-off)
     - 1.87% VDD, 1.72% VSS
     - 1.89% VDD, 1.70% VSS

The before column is sign-off's record of 70ccd9d (``runs/signoff.csv``);
the after column is from the unfinished clean run of 85003ea (run record
``closure_signoff``). Its power figure is written only at the end of the
run and was not read; sign-off's power check passed.
