Clean sign-off of the closure flow
==================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 85003ea,
with ``build/`` empty: synthesis, the flow to GDS (8 router threads), the
hand-off views, the whole sign-off at ``-j 4`` and the project's own checks.
Its final DEF is byte for byte the one that the working tree had built, and
its views equal the ones committed in a38f558.

Verdict
-------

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
-----------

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
----------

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
