Sign-off with the strengthened power grid
=========================================

Run 3 judged the layout of commit 06db60e, whose power grid was rebuilt
after the static drop of 14.9% in run record ``first_signoff``. The same
layout was then rebuilt by ``make signoff`` from a clean checkout of commit
896113a, which gave a synthesized netlist and final DEF equal byte for byte
to those of run 3 (the flow repeats exactly at 8 threads). Its first sign-off
run was stopped to add ``--record``; the checkout was brought to commit
c8aaba8, which changes only the command line of ``make signoff``, and ``make
signoff SIGNOFF_FLAGS=--record`` ran sign-off and the project's checks on the
built layout without rebuilding any stage, and recorded the figures in
``runs/signoff.csv``.

Grid and supply model
---------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Runs 1 and 2
     - Run 3
   * - M8 and M9 straps
     - 1.6 um, 20 um pitch
     - 2.0 um (the widest the kit allows), 6 um pitch
   * - M7 in the core
     - none
     - 0.544 um, 10 um pitch
   * - M5 straps, over the core and the macros
     - 5.4 um pitch
     - 2.7 um pitch
   * - Supply model
     - one 1.6 um point per bump
     - a 16 um pad per bump, feeding its net's M9 straps under it every
       2 um
   * - Drop, VDD and VSS
     - 14.9% and 11.4%
     - 1.87% and 1.72%

Bumps stay on the 40 um lattice of each net, 24 for VDD and 15 for VSS. The
grid stage reports 36 vias that pdngen could not place between M4 and M5 at
macro edges and 56 places where it removed vias between M2 and M5 next to the
macros (PDN-0110, PDN-0195), and no spacing warning. The denser M5 straps
crossed the keep-outs that the routing stage puts over the macro pin edges,
which read as 16 shorts and 2 spacing markers in the router's check after
fill; the keep-outs only steer the router and are now taken out before fill,
and the check then found no marker.

Results
-------

Run 3 passed every check but record, which had no figures yet::

  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 464 points of power.sources; VSS at the 360 points of power.sources
  PASS  slack        63 of 63 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       27 of 27 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for elbaite_rbs: run once with --record, and commit it

The release run gave::

  SIGNOFF PASS elbaite_rbs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(lock is not applicable outside the project's own folder, where ``signoff
run --only lock`` passes, and record is not judged in the run that records).
The project's own checks then passed on the same layout, the clock check on
sign-off's extracted parasitics::

  scan_shift: PASS, 20 chains, 14669 flops, longest 747, every scan_out carried its pattern
  reset_xcheck: PASS, 13 control outputs known from reset to 1206.284 ns, 21 packets, 100 writes checked
  clock_tree SS: PASS (insertion/skew/port offset ps: clk_rx 295/51/21, clk_cfg 281/20/2, clk_pcie 274/41/12)
  clock_tree TT: PASS (insertion/skew/port offset ps: clk_rx 226/41/19, clk_cfg 198/14/2, clk_pcie 207/32/10)
  clock_tree FF: PASS (insertion/skew/port offset ps: clk_rx 188/40/18, clk_cfg 151/11/2, clk_pcie 171/28/9)
  layout_targets: PASS, build/elbaite_rbs/6_final.def: outline 1.598:1 (232.10 x 145.21 um), utilization 51.9% at the start and 61.6% placed, SLVT 4.0% of 70457 cells

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack (func and capture, SS)
     - +25.4 ps
   * - Worst hold slack (shift, FF)
     - +10.4 ps
   * - Port skew, clock slew at registers
     - 20.9 ps, 52.6 ps
   * - Power of the workload (TT)
     - 244.5 mW
   * - Static drop, VDD and VSS
     - 1.87%, 1.72%
   * - Cells at synthesis, placed besides fill and taps
     - 49,132, 70,457
   * - Signal wire
     - 706 mm, M2 to M7

After the RTL change
--------------------

Commit 70ccd9d changed the completion orderer after the freeze (a failing
test, run record ``mutant_survivors``). ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of that commit rebuilt the layout and recorded its
figures in ``runs/signoff.csv``. Placement came out at +43.2 ps on clk_rx and
+48.0 ps on clk_pcie with ideal clocks, and the routed layout had no router
violation. Sign-off failed one check::

  FAIL  electrical   16 of 19 items passed
        fail slew/func/SS: 52 pins over; worst u_rx_path.u_ingress.g_entry[0].u_gate.u_icg/SE 0.4243 ns (at most 0.32)

and passed slack, ir, clocks, routing, drc, lvs, gatesim, mutants, coverage,
bench and the rest (``SIGNOFF FAIL elbaite_rbs (not signed off): 26 passed; failed: electrical``; every own check passed, the clock trees at SS 299/43/15 ps on clk_rx, 331/44/10 on clk_pcie). The 52 pins are again on the scan enable tree. The 20%
slew margin of the repairs had covered it on the first RTL by chance: every
mode holds scan_en by case analysis, so the router's repair sees no
transition on that tree at all, while sign-off's electrical check reads one.
A wider margin in the ECO stage (45%) changed none of the 52 pins, which
showed the cause. The ECO stage now takes the constant off scan_en while it
repairs slew and puts it back for the timing repairs; on the routed database
of 70ccd9d it then found and mended 29 slew misses (19 buffers, 16 resized
cells), and ``signoff run --only electrical,slack,routing`` on the result
passed every slew item and slack (63 of 63), but found a new miss::

  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_rx_n

The repair with the constant off reached the net of the reset port, which is
held by case analysis in the capture mode. That miss stands in
``signoff/pending`` and is the next work. The layout of the ECO change has
had only that partial run, not a whole sign-off run.

What was not checked
--------------------

The macros have a typical view only, so every path and every drop figure
that involves them is an estimate. Static drop is judged with ideal supplies
at the bumps; dynamic drop and current density are not judged.
