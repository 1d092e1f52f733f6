First sign-off runs on a routed layout
======================================

The first layouts taken through the whole flow, from synthesis to the GDS
merge, were judged by the full sign-off run (``signoff run
signoff/elbaite_rbs.toml -j 4``) on a copy of the repository and its built
files, so that the flow could go on in ``build/``. Each layout took about 14
minutes on 8 threads to reach GDS, and each sign-off run about 40 minutes on
4.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Failed
     - Passed
   * - 1
     - RTL of commit d9cf19d, flow of commit 2b1b629 with the fill and GDS
       merge mended, no ECO stage
     - electrical (19 pins over the slew limit), ir (VDD 14.9%, VSS 11.4%)
     - every other check that ran; the run was stopped after mutants, so
       clocks and record were not reached
   * - 2
     - commit 93d23e7 (ECO stage, scan enable repaired with -case_ports and a
       20% slew margin), same grid
     - ir (VDD 14.9%, VSS 11.4%), and record, since no figures had been
       recorded yet
     - the other 26: electrical, slack (63 of 63), clocks (27 of 27),
       corners, routing, drc, lvs, equiv, rtl, crossings, gatesim, bench,
       coverage, mutants, power and the rest

Slew on the scan enable tree
----------------------------

Run 1 failed electrical in every mode on the same 19 pins, all on the scan
enable tree, whose constant value in each mode kept the later repairs from
buffering it::

  fail slew/func/SS: 19 pins over; worst rebuffer549/A 0.4642 ns (at most 0.32)
  u_rx_path.u_ingress.g_entry[2].u_gate.u_icg/SE    0.320000    0.447244

The router's own extraction saw no slew miss there. The repair, global
route and ECO stages now repair that tree with ``-case_ports`` and keep 20% of
each slew limit in hand; run 2 passed electrical with 19 of 19 items.

Hold on the router's extraction
-------------------------------

The router's extraction of the routed database read hold misses of up to
-25.3 ps on clk_rx to clk_cfg paths at SS, where the clk_cfg tree, delayed by
six cells to match clk_rx on placement estimates, came out late against the
clk_rx tree once its wires were extracted. Sign-off's own extraction and
timing passed hold in every mode and corner in both runs, with the worst
func SS hold at +26 ps on the same kind of path (u_rx_config.load_req to
u_config.u_handshake_sync). The repair in the ECO stage, on the router's
extraction, found no hold miss to mend. The difference between the two
extractions was not traced further.

Static IR drop
--------------

Both runs failed ir by a wide margin, worst at the command queue macros in
the middle of the die::

  fail drop/VDD: 14.921 % (at most 2.5), 104 mV at u_pcie_path.g_queue[1].u_queue.u_ram.u_macro
  fail drop/VSS: 11.407 % (at most 2.5), 79.8 mV at u_pcie_path.g_queue[1].u_queue.u_ram.u_macro

The workload draws 245 mW over 0.034 mm2 (about 7 W/mm2, of which the 22
macros give 82 mW). The supply model then had one 1.6 um point per bump, 24
for VDD and 15 for VSS, on 1.6 um M9 straps 20 um apart. The grid was tried
outside the project with the same currents and every M9 strap of VDD fed
along its whole length: the worst drop fell to 4.9% and the mean to 0.9%, so
about two thirds of the drop lay in the spreading from the points along the
thin M9, and the rest in the mesh down to the macros' M4 pins. Commit 06db60e
widened and doubled the M8 and M9 straps, added core M7 straps every 10 um
and M5 straps every 2.7 um, and models each bump as a 16 um pad that feeds
the M9 straps under it; run 3 judges that grid.
