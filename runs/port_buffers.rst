Port buffers
============

The layout of 7a50f90 missed the abstract check's 2 ps tolerance at
rx_seg_tdata[360]: its timing models gave 2.03 to 2.19 ps less setup slack
and 2.18 to 2.40 ps more hold slack than the flat block, at both grades and
corners. The integration guide (Ports) says that inside the block each data
port meets a BUFx3_ASAP7_75t_R of its own. This record covers the cause, the
mend in the placement script, the new own check and one new layout.

Cause
-----

The timing-driven global placement buffers some nets itself, and the
buffers it makes (``rebufferN``) stay in the netlist. It put ten of them on
port nets: rx_seg_tdata[36], [261], [262], [263], [360], [368], [385] and
[468], rst_pcie_n and rst_rx_n. The port-buffer step that followed passed
over a port whose net already ended at a lone buffer, wherever that buffer
stood, and so did the placement script's own loop for the ports held
constant in the functional mode. rx_seg_tdata[360] drove 7.38 fF of wire
to rebuffer867, 45.4 um from its pin; in the Liberty models its pin
capacitance was 7.45 fF against a median of 0.79 fF.

Reading every port of that layout with the new check (below) showed more
than the issue named. The port buffers that the step had made were not
kept: later repairs had resized most of them to BUFx2_ASAP7_75t_R, others
to other thresholds, 25 into HB2xp67 delay cells (``make hold-classes``:
"port buffers sized into delay cells 25"), and about 70 outputs whose net
already ended at a synthesis buffer (pw_hdr, csr_bresp, csr_rresp) had no
port buffer at all. Of 2,863 data ports, 2,735 missed the guide's rule and
95 are inputs that the block does not read.

Mend (b74c6ad)
--------------

``flow/place.tcl`` counts as a port buffer only a BUFx3_ASAP7_75t_R that the
port-buffer step itself made. Every other read input or driven output gets
one at its pin, drawn a micron into the core: the port keeps its net, and
the cells on it move to a new net behind the buffer. A placement buffer on
a port net so stands behind the port buffer. Port buffers and port nets are
then marked dont_touch, so that no repair resizes, removes or bypasses
them. The scan re-stitch (``flow/restitch.tcl``) frees each scan_out buffer
while it moves that buffer's input to the new last flop, and marks it again.
At placement: 2,768 port buffers, 76 of them added after the port-buffer
step.

Check
-----

``make check-ports`` (``scripts/port_buffers.tcl``) reads a database and
holds every data port but the clocks: an input's net reaches only the A pin
of a BUFx3_ASAP7_75t_R, an output's net is driven only by the Y pin of one,
and that pin stands within 15 um (Manhattan, between centres) of the port's
pin. The pass-through pins stand close in their window on the north and
south edges, and their buffers stand in rows up to 12 um from them, hence
the 15 um. Inputs that the block does not read are counted, not held. It
runs in ``make checks``, in CI after the placement, and in ``make
checks-test`` with a planted fault (one input's buffer moved 40 um into the
core, one output's buffer swapped for a BUFx2_ASAP7_75t_R), which fails it.

.. code-block:: text

   layout of 7a50f90:
   port_buffers: rx_seg_tdata[360] meets rebuffer867/A of a BUFx2_ASAP7_75t_R 45.4 um from its pin, not the A pin of a BUFx3_ASAP7_75t_R
   port_buffers: FAIL, 2735 of 2863 data ports miss, .../6_final.odb: 2863 data ports, 95 of them inputs that the block does not read, farthest single load or driver 46.4 um from its pin (rx_seg_tdata[368])

   layout of 30ef64d:
   port_buffers: PASS, build/elbaite_rbs/6_final.odb: 2863 data ports, 95 of them inputs that the block does not read, farthest single load or driver 11.8 um from its pin (rdc_s_data[525])

   planted fault, placed database of b74c6ad:
   port_buffers: fault planted, the buffer of cr_ready moved 40 um into the core
   port_buffers: fault planted, the buffer of cr_data[0] swapped for a BUFx2_ASAP7_75t_R
   port_buffers: FAIL, 2 of 2863 data ports miss

The layout
----------

``make gds && make views`` at 8 router threads on b74c6ad, from the
placement (the stages before it were unchanged), took 19 minutes. The
router's timer at the fast grade gave +53.3 ps setup at SS and +2.2 ps hold
at FF; global routing ended with no overflow (the layout of 7a50f90 ended it
with 2 tracks), and detailed routing with 0 violations. ``make
power-sources`` gave the committed supply points unchanged. Views and
pictures are commit 30ef64d.

``signoff run`` with ``--only placement,routing,slack,power --record -j 6``
on each configuration, side by side, each with its own ``--out``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 38 s
   PASS  slack        63 of 63 items passed, 457 s
   PASS  routing      5 of 5 items passed, 598 s
   PASS  power        6 of 6 items passed, 670 s
   figures: die_area_um2=33536 core_area_um2=32787 cell_area_um2=10260 wire_length_um=6.9509e+05 power_mw=193.09 period_ns=0.833 setup_slack_ns=0.10931 hold_slack_ns=0.002176
   (fast) figures: ... power_mw=193.09 period_ns=0.769 setup_slack_ns=0.053962 hold_slack_ns=0.002176

These are partial runs, not a sign-off; they renewed those figures in
``runs/signoff.csv``. The other rows stay from the record runs of 7a50f90,
whose RTL, constraints and synthesized netlist are the head's. The whole
sign-off of this layout is the release run of 1.3.

.. list-table:: The layouts of 7a50f90 and 30ef64d
   :header-rows: 1

   * - Figure
     - 7a50f90
     - 30ef64d
   * - Worst setup at SS, base and fast grade (sign-off)
     - +113.7 ps, +53.3 ps
     - +109.3 ps, +54.0 ps
   * - Worst hold at FF (sign-off)
     - +2.3 ps
     - +2.2 ps
   * - Cells besides fill, taps and macros; cell area
     - 62,364; 10,117.2 um2
     - 63,416; 10,260.3 um2
   * - Hold delay cells (``make hold-classes``)
     - 1,789: 1,548 registers, 215 macros, 20 scan links, 5 scan ports,
       1 output
     - 2,549: 2,116 registers, 377 macros, 24 outputs, 20 scan links,
       12 scan ports
   * - Power on the workload, both grades
     - 192.1 mW
     - 193.1 mW
   * - SLVT share; utilization routed
     - 6.1%; 58.8%
     - 5.3%; 59.2%
   * - rx_seg_tdata[360]: pin capacitance (slow model); models against
       flat block, setup and hold
     - 7.45 fF; -2.03 to -2.19 ps and +2.18 to +2.40 ps
     - 0.83 fF; -0.05 to -0.11 ps and +0.01 to +0.02 ps
   * - Largest input pin capacitance (slow model)
     - 7.45 fF (rx_seg_tdata[360])
     - 2.49 fF (rdc_s_data[184], in the pass-through window)

Of the 760 more hold cells, 495 stand ahead of the ingress registers (1,274
against 779), which rx_seg_tdata and rx_seg_tkeep feed, and 35 ahead of the
south pass-through stage. On 7a50f90 the repairs had shrunk those inputs'
port buffers to BUFx2 or made them delay cells, which lengthened the input
paths for hold; the BUFx3 buffers now stay, so those paths take delay cells.
This is read from the counts, not traced path by path. The cells stay under
the target of 63,500 (84 to spare) and the hold cells under 4,000.

Own checks on this layout
-------------------------

``make checks`` on the build of 30ef64d, and ``make check-clocks`` and both
``make abstract-check`` runs again on the parasitics of the partial runs
above (``SIGNOFF_PARASITICS`` set to their folders):

.. code-block:: text

   scan_shift: PASS, 20 chains, 14897 flops, longest 780, every scan_out carried its pattern
   check_chains: PASS, build/elbaite_rbs/6_final.odb: 20 chains, 14897 flops, 872 of 14877 links between clock leaves, 20 delay cells on links
   reset_xcheck: PASS, 13 control outputs known from reset to 1206.284 ns, 21 packets, 100 writes checked
   clock_tree SS: PASS (insertion/skew/port offset ps: clk_rx 284/41/15, clk_cfg 277/19/1, clk_pcie 274/37/9)
   clock_tree TT: PASS (insertion/skew/port offset ps: clk_rx 217/33/13, clk_cfg 194/13/1, clk_pcie 205/31/9)
   clock_tree FF: PASS (insertion/skew/port offset ps: clk_rx 181/31/13, clk_cfg 149/10/1, clk_pcie 169/30/9)
   layout_targets: PASS, build/elbaite_rbs/6_final.def: outline 1.599:1 (231.55 x 144.83 um), utilization 51.9% at the start and 59.2% placed, SLVT 5.3% of 63416 cells
   input_registers: PASS, every endpoint is a scan flip-flop's D pin
   port_buffers: PASS, build/elbaite_rbs/6_final.odb: 2863 data ports, 95 of them inputs that the block does not read, farthest single load or driver 11.8 um from its pin (rdc_s_data[525])
   abstract_check: PASS, 0 misses        (base grade)
   abstract_check: PASS, 0 misses        (fast grade)
   abstract-check-test: PASS, the check failed on the scaled arc of pw_valid
   views-check-test: PASS, the views check failed on the moved die

The abstract check's worst differences at the base grade: 0.97 ps on the
functional ports (csr_rdata[27], clock-to-output, SS), 0.81 ps on the reset
ports and 5.82 ps on the scan ports (16 ps allowed). The pending row of the
miss is removed.
