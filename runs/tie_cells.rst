Shared tie cells
================

The block holds 793 macro inputs at a constant. The write masks of the
eight command-queue register files and of both queue-state register files
(64 pins each) and the queue-state read enables are tied high. The unused
upper write-data bits of the descriptor cache (58 in each bank) and of the
queue-state files (22 and 13) are tied low. Synthesis leaves one
TIEHIx1_ASAP7_75t_L and one TIELOx1_ASAP7_75t_L for all of them (LVT, the
first flavour that synthesis reads). The design repair of the placement
stage then gave every tied input a tie cell of its own, 813 on the
placement of 5721cab, and the routed layout of that commit holds 815 tie
cells, 793 of them on macro pins that lie 0.096 to 0.288 um apart along
each macro's pin edge.

Bounds
------

Liberty gives the tie cells no ``max_capacitance``, ``max_fanout`` or timing
arc, the libraries set no default for them, and the constraints set no
fanout limit. Sign-off's electrical check therefore holds a tie net to
nothing, and the bounds in ``flow/settings.tcl`` are derived from the tie's
output device instead.

In the kit's netlist TIEHIx1 holds its output through a 2-fin pMOS and
TIELOx1 through a 2-fin nMOS. INVx1_ASAP7_75t_L has 3-fin devices, and at SS
its output transition grows by 11.49 ps per fF rising and 8.08 ps per fF
falling at the top of its table (23 to 46 fF, 40 ps input). A 10 to 90%
transition takes ln 9 = 2.2 time constants, so the inverter's pull-up is
5.2 kohm, the tie's pull-up 7.8 kohm and its pull-down 5.5 kohm. A macro
input is 5 fF in the macros' Liberty, and the flow's wire model gives
0.173 fF/um.

* Distance, 25 um. A tie net never switches, so what it has to withstand is
  noise coupled from its neighbours, at most Cc / (Cc + Cg) of VDD when a
  neighbour runs along all of it. With half of the wire's capacitance
  counted as coupling, a single 5 fF pin 25 um from its tie sees 0.23 of
  VDD, and so do two pins on 50 um of wire, one each side of the tie. More
  pins lower the ratio.
* Fanout, 16. The disturbance must have decayed before the next write edge,
  one clk_rx period (833 ps) at the shortest. The tie's 7.8 kohm allows
  106 fF for a time constant of 833 ps: with 50 um of wire (8.7 fF) that is
  19 pins. The flow takes 16, which leaves 16% of margin and cuts each
  64-bit mask into four equal groups. Sixteen pins with 50 um of wire make
  89 fF, a time constant of 0.69 ns.

Fix
---

``flow/ties.tcl`` runs in ``flow/place.tcl`` right after ``repair_design
-case_ports``. It finds the tie cells by their masters (TIEHI*, TIELO*),
collects the macro pins that they drive by macro, pin edge and tie master,
and cuts each run along the edge into the fewest equal groups of
neighbouring pins that keep to both bounds. Each group keeps one of its
ties, its other pins move onto that tie's net, and the ties left without a
load are deleted with their nets. Each kept tie is placed beside the middle
of its group, outside the 2 um halo on the row grid, and the placement is
then legalized. The pins of standard cells (port buffers of constant
outputs, set pins of the reset synchronizers, test enables of clock gates)
keep the 22 ties that the repair gave them. The step prints one line:

.. code-block:: text

   ties: 815 tie cells before, 75 after (740 removed, 0 added), largest group 16 pins, longest distance 4.5 um

and stops the flow where a legalized tie has more pins or a farther pin than
the bounds allow. On the placement of 5721cab it stopped with the distance
set to 3 um ("a shared tie cell exceeds 16 pins or 3.0 um", farthest pin
3.6 um) and with 1 um ("pins of u_pcie_path.g_queue[0].u_queue.u_ram.u_macro
lie too far apart").

Each later stage calls the design repair again. Run on the shared placement
with the repair stage's options, the first call restored all 740 ties, so
the shared nets are set dont-touch. The ties then stay as placed through
every stage:

.. list-table:: Tie cells by stage
   :header-rows: 1

   * - Stage
     - 5721cab
     - a7514a4
   * - Synthesis to scan stitch
     - 2
     - 2
   * - Placement
     - 815
     - 75
   * - Clock trees, repair, global and detailed routing, ECO, final
     - 815
     - 75

Results
-------

Both layouts were built with 4 router threads from the same stitched
database. The old one is the run of 5721cab in ``/work/m1/build``, the new
one the run of a7514a4 in ``/work/h_tie/build``, about 33 minutes from
placement to the final database. Cell counts are from ``make cell-classes``
(fill, taps and macros left out), for the old layout with
``scripts/cell_list.tcl`` writing its lists outside its build folder.
Timing is from ``reports/6_final_timing.txt`` on the router's extraction.
``make equiv`` proved the new placed netlist equal to the RTL (exit 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - 5721cab
     - a7514a4
   * - Tie cells, routed
     - 815
     - 75
   * - Tie cells on macro pins
     - 793, one pin each
     - 53, 11 to 16 pins each
   * - Largest tie net, extracted wire and 5 fF a macro pin
     - 6.1 fF (1 pin, 5.7 um of wire)
     - 80.9 fF (16 pins, 7.3 um of wire)
   * - Cells besides fill and taps
     - 66,123
     - 65,575
   * - Cell area
     - 10,326.5 um2
     - 10,304.9 um2
   * - Worst setup, all scenes
     - +98.1 ps
     - +99.4 ps
   * - Worst hold, all scenes
     - +6.8 ps
     - +6.9 ps
   * - Total negative slack, setup and hold
     - 0
     - 0
   * - Router violations after detailed routing, ECO and final
     - 0, 0, 0
     - 0, 0, 0

The moved ties shift the rest of the layout slightly. The new layout has
973 tree buffers against 862 and 6,536 hold delay cells against 6,436, so
it holds 548 cells fewer for 740 ties fewer. The worst slack of each scene
and path group moved by -12.5 to +64.4 ps. The two losses over 5 ps are on
groups with 42 ps and more to spare (capture_slow scan_clk from 50.0 to
42.6 ps, func_slow path delay from 224.1 to 211.6 ps).

Sign-off judged the new layout with ``signoff run signoff/elbaite_rbs.toml
--only electrical,lvs,routing -j 4 --out build/signoff_ties``, on the GDS
from ``make gds``. All three checks passed, and the verdict was SIGNOFF
PARTIAL since the other checks were left out:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 223 s
   PASS  routing      5 of 5 items passed, 1285 s
   PASS  electrical   19 of 19 items passed, 1389 s
           note: neither Liberty nor the SDC limits fanout

The electrical check's worst pins are those of other nets (slew 283.9 ps
against 320 ps on a hold delay cell's input at SS, load 32.22 fF against
46.08 fF), and it found no limit to hold a tie net to, as expected from the
libraries. LVS traced 69,156 nets with no open or short, and the routing
check found 0 rule violations and 698,740 um of signal wire.

Not checked
-----------

Sign-off's timing, drc, power, drop and logic checks were not run on the new
layout, nor the simulation of its netlist. The routed netlist was not
proved equal, only the placed one. The bounds rest on the kit's
transistor counts and one cell's transition table, not on a simulation of
the tie itself, and the coupling share of half the wire is assumed. The
size table of the specification still gives 812 tie cells from the clean
build of 85003ea.
