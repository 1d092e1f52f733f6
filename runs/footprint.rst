Footprint of the hand-off views
===============================

The final DEF of commit 5721cab has its die from (0.052, 0.160) to
(232.094, 145.370) um. The floorplan gave ``initialize_floorplan`` a number
of sites and rows and a core margin, and the router put the core's lower
left corner on the site and row grid (2.052, 2.16 um) and the die 2 um
outside it, so the die did not start at the origin. The abstract takes the
origin as the block's corner and the die's upper right corner as its size,
so the LEF gave SIZE 232.094 BY 145.37 without an ORIGIN, 0.052 um wider and
0.16 um taller than the die, with the west and south pins and every
obstruction that far inside its outline. The integration guide gave a third
size (232.31 by 145.37 um) from an earlier layout. The views check only
asked for a SIZE above zero, so none of this failed.

Fix
---

``flow/floorplan.tcl`` now gives the die and the core explicitly. The die
starts at the origin and is the core's 4,223 sites and 523 rows with 2 um on
each side (232.042 by 145.21 um, as before). The core starts on the first
site and row at or beyond 2 um (2.052, 2.16 um), so the east and north
margins come out at 1.948 and 1.84 um. The floorplan stops if the rows or
the die differ from what was asked, which was seen once with a die
expected one site wider. The core keeps its absolute coordinates, and so do
the macros (all 22 at the same locations), the pass-through bands and the
straps of the grid. The die's edges, the pins on them and the routing
tracks, which are counted from the die's corner, move. The grid's M9 straps
are unchanged, so ``make power-sources`` wrote ``signoff/elbaite_rbs.power.toml``
again without a difference. Only vias and strap ends at the macros moved
with the tracks.

The views check reads the final DEF's units and die and holds the LEF to
it in DEF database units: SIZE equal to the die's width and height, ORIGIN
equal to minus its lower left corner, and the obstructions spanning the
outline that these give. ``make views-check-test`` writes a copy of the
final DEF with the die moved by (0.052, 0.160) um, where the old floorplan
left it, and passes only if the check fails on the origin. ``make checks``
runs it after the abstract check's fault test.

The other users of the die were read for the old corner and need no
change. The pin placer's regions take the die's width from its east edge,
the macro placement rounds from the core's corner, the floorplan check and
the layout targets check use the die's and core's boxes, and both pictures
draw from the DEF's DIEAREA (the floorplan picture was drawn from the new
placed DEF). The scripts of the views hold no coordinates.

Runs
----

The layout of this change is the flow from the floorplan to the final DEF
in the project's build folder (``build/elbaite_rbs``), with four router
threads and the synthesized netlist of 5721cab, in 33 minutes beside other
jobs, then the GDS and the views in 9. The old layout is the flow of
5721cab in a clone of its own with eight threads. The same sources run
again with four threads gave a final DEF equal to it byte for byte, so the
differences below come from the floorplan alone.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - 5721cab
     - This change
   * - Die (DEF DIEAREA)
     - (0.052, 0.160) to (232.094, 145.370) um
     - (0, 0) to (232.042, 145.210) um
   * - Core, 523 rows of 4,223 sites
     - (2.052, 2.160) to (230.094, 143.370) um
     - the same
   * - Core margins, west, south, east, north
     - 2.0, 2.0, 2.0, 2.0 um
     - 2.052, 2.16, 1.948, 1.84 um
   * - LEF SIZE and ORIGIN
     - 232.094 BY 145.37, none (committed views)
     - 232.042 BY 145.21, none
   * - Views check, outline
     - fails on SIZE, ORIGIN and obstructions
     - passes
   * - Worst setup, router's extraction
     - +98.1 ps (clk_rx, func and capture SS)
     - +82.8 ps (clk_rx, func and capture SS)
   * - Worst setup, clk_pcie and clk_cfg
     - +119.3 ps, +479.3 ps
     - +88.2 ps, +411.4 ps
   * - Worst hold, router's extraction
     - +6.8 ps (clk_pcie and scan_clk, FF)
     - +6.9 ps (clk_pcie and scan_clk, FF)
   * - Setup and hold TNS
     - 0, 0
     - 0, 0
   * - Router violations, route and final
     - 0, 0 (10 iterations from 9,937)
     - 0, 0 (7 iterations from 7,841)
   * - Global routing overflow
     - 0
     - 0
   * - Wire length after detailed routing
     - 699,493 um
     - 686,624 um
   * - Cells, SLVT share, placed utilization
     - 66,123, 5.3%, 60.5%
     - 66,346, 4.0%, 60.3%

Every timing figure is from ``reports/6_final_timing.txt`` of each build
(the router's extraction, every mode at SS and FF), and the router's
violations from ``reports/6_4_route_drc.rpt`` and ``6_final_drc.rpt``, both
empty in both builds. The cells figures are from ``make check-layout``. Both
routes leave the same 20 shapes among cells and supplies out of their count,
and the final DRC check finds none. The worst setup paths of the new layout are
other paths than the old ones (epoch_age to epoch_due in the splitter for
clk_rx, the issuer to pw_hdr for clk_pcie), since the moved pins and tracks
gave a different placement. The 15.3 ps lost at clk_rx is what that new
placement gives and is not traced further.

.. code-block:: text

   views_check lef/size: PASS, 232.042 x 145.21 um, class BLOCK
   views_check lef/outline: PASS, SIZE 232.042 x 145.21 um, ORIGIN (0.0, 0.0) um;
     die of 6_final.def from (0.0, 0.0) to (232.042, 145.21) um

   views_check: fault planted, the die of build/checks/views_check_fault.def moved by
     (0.052, 0.160) um from that of build/elbaite_rbs/6_final.def
   views_check lef/outline: FAIL, SIZE 232.042 x 145.21 um, ORIGIN (0.0, 0.0) um;
     die of views_check_fault.def from (0.052, 0.16) to (232.094, 145.37) um;
     differ: ORIGIN x 0.0 um against -0.052 um; ORIGIN y 0.0 um against -0.16 um
   views-check-test: PASS, the views check failed on the moved die

The committed LEF of 5721cab against the old final DEF:

.. code-block:: text

   views_check lef/outline: FAIL, SIZE 232.094 x 145.37 um, ORIGIN (0.0, 0.0) um;
     die of 6_final.def from (0.052, 0.16) to (232.094, 145.37) um; differ:
     SIZE width 232.094 um against 232.042 um; SIZE height 145.37 um against 145.21 um;
     ORIGIN x 0.0 um against -0.052 um; ORIGIN y 0.0 um against -0.16 um;
     obstructions span (0.052, 0.16, 232.094, 145.37) um, not the outline (0.0, 0.0, 232.094, 145.37) um

A copy of the old LEF with SIZE 232.042 BY 145.21 and ORIGIN -0.052 -0.16
passes against the old DEF, so the check holds the LEF's frame to the DEF's
and does not ask for the die at the origin. The floorplan does that.

Every other view was read back and passed (``make views``), and so did
``make check-floorplan`` (outline 1.598:1, 52.4% synthesized, 58.4%
placed), ``make check-floorplan-test`` (all three planted faults caught),
``make check-layout``, ``make checks-test``, ``make equiv`` and ``make
early`` (97,557 timed endpoints, 37 exceptions over 17,213, as before).
Sign-off's placement, grid, routing and LVS checks passed on the new
layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 49 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 195 s
   PASS  routing      5 of 5 items passed, 487 s
   figures: die_area_um2=33695 core_area_um2=32202 cell_area_um2=10286 wire_length_um=6.876e+05

The views in ``views/`` are those of this layout (``make views-commit``),
with the pins per edge and the chains that the integration guide gives.

Not checked
-----------

The whole sign-off has not been run on this layout, so its timing on
sign-off's extraction, power, drop, DRC deck, the views against a rebuilt
set and the record are open. The router's worst setup slack fell from 98.1
to 82.8 ps, and if sign-off's falls alike from its recorded 102.1 ps, the
record check's 2% fails, so ``runs/signoff.csv`` needs a new record run. The
abstract check and its fault test need sign-off's parasitics and were not
run, so the timing models of these views are not yet held to the flat
block. The clock tree figures of the integration guide remain those of the
release layout.
