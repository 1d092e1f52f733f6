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

Sign-off passed every check that it ran on this layout, ir included::

  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 464 points of power.sources; VSS at the 360 points of power.sources
  PASS  slack        63 of 63 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed

The project's own checks (``make checks``) passed on the same layout: scan
shift through 20 chains of at most 747 flip-flops, no control output unknown
after reset, the clock trees at SS, TT and FF, and the outline, utilization
and SLVT share.

What was not checked
--------------------

The macros have a typical view only, so every path and every drop figure
that involves them is an estimate. Static drop is judged with ideal supplies
at the bumps; dynamic drop and current density are not judged.
