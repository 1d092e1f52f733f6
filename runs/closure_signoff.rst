Clean sign-off of the closure flow
==================================

Run of 154dac1
--------------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` in a clean clone of commit
154dac1 beside the project folder, ``build/`` a link to an empty folder and
HOME an empty folder, from 17:58 to 19:41 (103 minutes: synthesis and the
flow to GDS and views 25, sign-off 72, own checks 6). 154dac1 differs from
the sources of d7b2e37 in the shift mode's constraints (run record
``shift_audit``), the timing models of release 1.1 and documents.

.. code-block:: text

   SIGNOFF PASS elbaite_rbs: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  lock         2 of 2      PASS  rebuilt      6 of 6
   PASS  slack        63 of 63    setup_slack_ns=0.102139 hold_slack_ns=0.006758
   PASS  electrical   19 of 19    PASS  clocks 27 of 27    PASS  corners 14 of 14
   PASS  ir           2 of 2      ir_drop_pct=1.88
   PASS  drc 3 of 3, routing 5 of 5, lvs 7 of 7, equiv 6 of 6, gatesim 24 of 24
   PASS  bench 18 of 18 (rx_gbps 431.1, first_beat_ns 16.53), coverage 3 of 3, mutants 2 of 2
   PASS  exceptions   3 of 3 items passed, 4281 s
   PASS  constrained 26 of 26, sdc 32 of 32, goals 3 of 3
   figures: synth_cells=50663 placed_cells=66123 die_area_um2=33695 power_mw=242.52
            timed_endpoints=97557 exceptions=37 excepted_endpoints=17213

``make checks`` of the same call passed every check: scan shift (20 chains,
14,781 flops, longest 763), reset X-check (13 outputs), clock trees at SS,
TT and FF (clk_rx 306/57/18, clk_pcie 265/37/8, clk_cfg 303/20/1 ps at SS),
layout targets (1.598:1, 52.4% at the start, SLVT 5.3% of 66,123 cells),
input registers, the views read back (the shift mode's view with the
clocks clk_pcie, clk_rx, scan_clk and unsampled), the abstract check
(0 misses; scan ports within 6.85 ps) and its fault test.

Every figure of report.json equals that of the run of d7b2e37, so the
record left ``runs/signoff.csv`` unchanged. The final DEF is not byte for
byte the one of d7b2e37: hold buffers from the repair stage on are numbered
two apart, and a few nets' pin order and one rebuffer differ; the number of
hold cells (6,436) and of placed cells are the same. The exception audits
ran from 18:47 to about 19:38, 42 to 44 minutes for each mode side by side,
so the shift mode's audit is no longer the longest on the routed layout.

The first clean run of this change (98fb3e4, in which shift.sdc unset the
inputs' delays) stopped in every timing check of the shift mode, since
OpenSTA cannot unset a delay with a reference pin; it is in the run record
``shift_audit``.

Run of d7b2e37
--------------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` in a clean clone of commit
d7b2e37, which carries the flush tag generation per entry and GPU (4647f50)
and the core at 52.5% (d1f1357). ``build/`` began empty and HOME was an empty
folder. The first attempt gave ``--record`` and ``--release`` together, which
sign-off refuses once the flow and views are built ("CI and releases compare
figures with the record; write it in a run of your own"); the same target
was then run again in the same clone with ``--record`` alone, and make
redid no stage. The final DEF is byte for byte the one of two other clean
builds of the same sources (d1f1357 and c5476b4).

.. code-block:: text

   SIGNOFF PASS elbaite_rbs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   PASS  slack        63 of 63   setup_slack_ns=0.10214 hold_slack_ns=0.006758
   PASS  electrical   19 of 19
   PASS  ir           2 of 2     VDD 1.88%, VSS 1.72%
   PASS  bench        18 of 18   rx_gbps 431.1, first_beat_ns 16.53
   PASS  coverage     3 of 3     99.5% lines, 99.5% branches
   PASS  mutants      2 of 2     28 of 30, 18 of 20 (same survivors)
   PASS  constrained 26 of 26, clocks 27 of 27, exceptions 3 of 3, sdc 32 of 32, goals 3 of 3, rebuilt 6 of 6
   figures: synth_cells=50663 die_area_um2=33695 core_area_um2=32202 cell_area_um2=10327
            power_mw=242.52 timed_endpoints=97557 exceptions=37 excepted_endpoints=17213

The lock check is not applicable in a clone outside the project folder; it
passes in the release run's clone and in the project folder. The run took
4,180 s of sign-off, most of it the exception audits of the three modes, and
runs/signoff.csv comes from it (7d26875).

.. list-table:: Worst paths of the run of d7b2e37
   :header-rows: 1
   :widths: 12 8 10 35 35

   * - Mode
     - Corner
     - Check
     - Slack, start and end
     - What limits it
   * - func, capture
     - SS
     - setup
     - +102.1 ps, ``u_rx_path.u_queue_state.u_low.u_macro`` to
       ``u_rx_path.u_ingress.entry_fill[1][6]``
     - the queue-state macro's read (240 ps from rclk, typical view) and
       four full adders of the offset sum in one clk_rx cycle
   * - shift
     - SS
     - setup
     - +104.6 ps, rst_rx_n to ``u_rx_path.u_dropped.gray[5]`` (833 ps
       bound)
     - the reset select and its cone, as in the run of 85003ea
   * - func, capture
     - FF
     - setup
     - +284.6 ps, rx_seg_tdata[429] to
       ``u_rx_path.u_ingress.g_entry[3].stored_data[429]``
     - the input budget of the segment port
   * - shift
     - FF
     - setup
     - +400.7 ps, rst_rx_n to ``u_pcie_path.g_queue[1].u_queue.free[3]``
     - as at SS
   * - every mode
     - SS
     - hold
     - +23.7 ps, ``u_pcie_path.u_issuer.head_copy[4]`` to
       ``head_copy[3]`` (SI)
     - a direct scan link, QN to SI
   * - every mode
     - FF
     - hold
     - +6.8 ps, ``u_pcie_path.u_issuer.head_copy[13]`` to
       ``head_copy[8]`` (SI)
     - a direct scan link: 25.0 ps of clock to QN against 10 ps of
       uncertainty and 7.8 ps of hold time, with 22.8 ps of the capture
       clock's later arrival taken back as reconvergence pessimism

.. code-block:: text

   Startpoint: u_pcie_path.u_issuer.head_copy[13]$_SDFF_PP0_
   Endpoint: u_pcie_path.u_issuer.head_copy[8]$_SDFF_PP0_
     0.1449 ^ u_pcie_path.u_issuer.head_copy[13]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
     0.1700 v u_pcie_path.u_issuer.head_copy[13]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
     0.1700 v u_pcie_path.u_issuer.head_copy[8]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_SL)
     0.0100    0.1783   clock uncertainty
    -0.0228    0.1555   clock reconvergence pessimism
     0.0078    0.1633   library hold time
               0.0068   slack (MET)

What to try next: the setup path is bound by the macro's typical-only read
time, so a real slow view of the queue-state macro comes first; then the
offset sum could start from the macro's registered output a stage later.
The hold limit is again a direct scan link of the issuer's copies, where a
chain order that avoids links between registers of different leaf buffers
would remove the need for hold cells.

The project's own checks of the same target, on sign-off's parasitics:

.. code-block:: text

   scan_shift: PASS, 20 chains, 14781 flops, longest 763, every scan_out carried its pattern
   reset_xcheck: PASS, 13 control outputs known from reset to 1206.284 ns, 21 packets, 100 writes checked
   clock_tree SS: PASS (insertion/skew/port offset ps: clk_rx 306/57/18, clk_cfg 303/20/1, clk_pcie 265/37/8)
   clock_tree TT: PASS (insertion/skew/port offset ps: clk_rx 233/45/16, clk_cfg 212/13/1, clk_pcie 200/28/8)
   clock_tree FF: PASS (insertion/skew/port offset ps: clk_rx 194/40/16, clk_cfg 161/10/1, clk_pcie 165/25/7)
   layout_targets: PASS, outline 1.598:1 (232.04 x 145.21 um), utilization 52.4% at the start and 60.5% placed, SLVT 5.3% of 66123 cells
   input_registers: PASS, every endpoint is a scan flip-flop's D pin

The routed layout holds 66,123 cells besides fill and taps against 65,104 in
the run of 85003ea. The ECO stage added 839 hold delay cells, for 1,138
endpoints that the router pads although they meet the margin (the router's
message is in ``tools/README.rst``).

Run of 85003ea
--------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 85003ea,
with ``build/`` empty: synthesis, the flow to GDS (8 router threads), the
hand-off views, the whole sign-off at ``-j 4`` and the project's own checks.
Its final DEF is byte for byte the one that the working tree had built, and
its views equal the ones committed in a38f558.

Verdict
~~~~~~~

The run had not finished when this stop landed: its exception audit of each
mode takes about 50 minutes. Every check that had finished passed:

.. code-block:: text

   PASS  size, placement, structure, design, lvs, grid, crossings, equiv
   PASS  power        6 of 6
   PASS  electrical   19 of 19
   PASS  slack        63 of 63   setup_slack_ns=0.080249 hold_slack_ns=0.007203
   PASS  corners      14 of 14
   PASS  ir           2 of 2     VDD 1.89%, VSS 1.70% (11.9 mV of 0.7 V)
   PASS  bench        18 of 18   rx_gbps 431.1, first_beat_ns 16.53
   PASS  coverage     3 of 3     99.5% lines, 99.5% branches
   PASS  routing, macros, gatesim (24 of 24), drc (3 of 3)
   PASS  mutants      2 of 2     28 of 30, 18 of 20

The run cannot pass as a whole: the CI trial of 8ad2f5e, with the same
constraints, failed sign-off's constrained check in its early run,

.. code-block:: text

   FAIL  constrained  25 of 26 items passed
         fail port_hold: 1306 ports are timed against a clock for setup, with
         hold cut (give an asynchronous one a set_max_delay)

because the shift mode cut only the hold of the functional inputs. Commit
363614e cuts their setup as well; its early run passes constrained (26 of
26), exceptions (3 of 3) and sdc (32 of 32), and the flow of 363614e in the
working tree gave byte for byte the DEF of this run (its GDS differs only in
the date of its header). Its views differ from this run's only in the shift
mode's constraints, which were refreshed (f52e043), and sign-off's rebuilt
check passes on them (6 of 6). runs/signoff.csv was not renewed, since the
run did not end.

Worst paths
~~~~~~~~~~~

Sign-off's slack reports, at the slow (SS) and fast (FF) corners:

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 35 35

   * - Mode
     - Corner
     - Check
     - Slack, start and end
     - What limits it
   * - func, capture
     - SS
     - setup
     - +80.2 ps, ``u_rx_path.u_ingress.hold_valid`` to
       ``u_rx_path.u_descriptor_cache.store_head[1]``
     - 15 logic levels in one clk_rx cycle, with two placement buffers
       (BUFx3, BUFx2) on a fanout of 33 that cost 130 ps between them
   * - shift
     - SS
     - setup
     - +119.8 ps, rst_rx_n to ``u_rx_config.values[0]`` (833 ps bound)
     - the reset select and a cone of 8 gates, then three HB1 delay cells
       in series from three repair stages
   * - func, capture
     - FF
     - setup
     - +277.2 ps, ``u_pcie_path.u_issuer.ready_copy[12]`` to
       ``pw_data[394]``
     - the output budget of the posted-write port
   * - shift
     - FF
     - setup
     - +414.5 ps, rst_rx_n to ``u_pcie_path.g_queue[0].u_queue.free[0]``
     - as at SS
   * - every mode
     - SS
     - hold
     - +23.6 ps, ``u_pcie_path.u_issuer.flip_copy[10]`` to
       ``flip_copy[14]`` (SI)
     - a direct scan link, QN to SI
   * - every mode
     - FF
     - hold
     - +7.2 ps, ``u_pcie_path.u_issuer.flip_copy[11]`` to
       ``flip_copy[13]`` (SI)
     - a direct scan link with no cell between: 24.7 ps of clock to QN
       against 10 ps of uncertainty and 7.2 ps of hold time; the capture
       clock's later arrival (27.4 ps, derated) is nearly all taken back as
       reconvergence pessimism on the shared tree

The worst setup path at SS:

.. code-block:: text

   Startpoint: u_rx_path.u_ingress.hold_valid$_SDFF_PP0_ (clk_rx)
   Endpoint: u_rx_path.u_descriptor_cache.store_head[1]$_DFFE_PP_ (clk_rx)
     0.3013 ^ u_rx_path.u_ingress.hold_valid$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_SL)
     0.3732 ^ .../QN
     0.5944 ^ rebuffer4422/Y (BUFx3_ASAP7_75t_L)      fanout 15, 19.1 fF
     0.6759 ^ rebuffer4421/Y (BUFx2_ASAP7_75t_L)      fanout 18, 16.1 fF
     0.9963 v u_rx_path.u_descriptor_cache.store_head[1]$_DFFE_PP_/D
     1.0765   data required time
     0.0802   slack (MET)

What to try next: the two placement buffers on the descriptor cache's
select are LVT cells of small drive, which setup repair left since the path
meets its target; on the hold side the scan links of the issuer's copies are
the shortest paths of the block, and a chain order that puts a cell between
registers whose clocks differ by more than 10 ps would remove the need for
hold cells there.

Own checks
~~~~~~~~~~

``make checks`` at commit f52e043 on the same layout (the clean run's own
``make checks`` comes after its sign-off and had not run):

.. code-block:: text

   scan_shift: PASS, 20 chains, 14669 flops, longest 747
   reset_xcheck: PASS, 13 control outputs known from reset
   clock_tree SS: PASS (clk_rx 331/52/16, clk_cfg 299/19/1, clk_pcie 353/47/10)
   clock_tree TT: PASS (clk_rx 257/46/16, clk_cfg 210/13/1, clk_pcie 262/42/10)
   clock_tree FF: PASS (clk_rx 217/45/17, clk_cfg 161/10/1, clk_pcie 212/40/9)
   layout_targets: PASS, outline 1.599:1 (232.26 x 145.21 um), utilization
     52.0% at the start and 60.0% placed, SLVT 4.7% of 65104 cells
   input_registers: PASS, every endpoint is a scan flip-flop's D pin

The four-state reset check had needed the exception checks in its file list
(07f3074); without them it stopped with no verdict in the CI trial of
6160a5f.
