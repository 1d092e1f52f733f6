Logic sign-off at placement
===========================

The sign-off checks ``size``, ``structure`` and ``crossings`` were run on the
placed layout of the default build, and then on a layout placed with
``make place`` from commit 5492b22, which holds the reset fix below. The
bench and ``gatesim`` were run on that commit's RTL and netlists, and
equivalence of its placed netlist against the RTL with ``make equiv``. Each
run used four threads.

Raw resets in the functional mode
---------------------------------

On the first layout the crossing search found the raw ``rst_pcie_n`` and
``rst_cfg_n`` at the data inputs of whole domains in the functional mode,
where ``test_mode`` is held low::

  fail unlisted/func: 7222 crossings with no [[crossing]] entry:
    rst_cfg_n (asynchronous) to u_config.write_data_held (clk_cfg),
    rst_cfg_n (asynchronous) to u_pcie_path.u_orderer.u_unexpected.u_cfg_reset_sync.stage (clk_pcie), ...

Synthesis had built the select of ``rbs_reset_sync`` for clk_pcie and clk_cfg
with a third, redundant product of the pin and the second stage::

  AO222x2_ASAP7_75t_SL _055428_ (.A1(test_mode), .A2(rst_pcie_n),
    .B1(_020116_), .B2(_021925_), .C1(rst_pcie_n), .C2(_021925_));

The product is logically redundant, but no case analysis removes it, so the
pin reached 2,364 clk_pcie registers and 297 clk_cfg registers and the
event counters' synchronizers beyond its own two stages. The clk_rx select
came out as a plain AO22. The select is now an instantiated kit cell
(``AO22x1_ASAP7_75t_R``), which synthesis keeps. Each pin now reaches only
its synchronizer's two stages in the functional mode. In the test modes the
pins still reach their domains, as intended, and are listed as such.

Crossings and structure
-----------------------

signoff/elbaite_rbs.logic.toml now lists every crossing with its scheme and
reason, and declares clk_cfg related to clk_rx, because the functional
constraints time the two clocks together. The constant outputs and unread
inputs that it lists are those that the interface specification makes
constant or ignored. The one exception is descriptor bit 62 (length bit 14),
which is set only for a 16 KB buffer, and which the cache does not need
because it keeps the index of the last 64-byte block.

.. list-table::
   :header-rows: 1

   * - Scheme
     - Entries
     - Crossings matched, as the check counts them
   * - reset (functional mode)
     - 3
     - 6
   * - synchroniser
     - 11
     - 217
   * - qualified
     - 5
     - 3,289
   * - static
     - 1
     - 2
   * - other (resets in the test modes, scan chain ends)
     - 2
     - 2,975

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Unlisted crossings, functional mode
     - 7,222
     - 0 of 3,503
   * - Unlisted crossings, capture mode
     - 7,490
     - 0 of 6,478
   * - Registers reached by raw rst_pcie_n and rst_cfg_n, functional mode
     - 2,366 and 299
     - 2 and 2
   * - Unlisted constant outputs
     - 64
     - 0 (64 listed)
   * - Unlisted unread inputs
     - 81
     - 0 (95 listed)

Gate-level simulation
---------------------

``gatesim`` passed all 22 items: every one of the eleven bench runs passed on
the synthesized and on the placed netlist, from three random starts and from
all ones (88 runs, 322 s). The bench passed on the RTL with 431.1 Gb/s and a
first beat after 16.53 ns. Equivalence of the placed netlist against the RTL
passed, with the 22 macros compared at their pins.

Not checked
-----------

The crossing search does not cover the shift mode, and it takes the entries
of the schemes ``static`` and ``other`` on their reasons alone. Gray coding,
the stability of held data and reset-domain crossings are left to the bench.
Crossings inside the two-clock macros of the staging buffer and the command
queues are not seen. The layout of the default build predates the fix and
still fails the reset entries until it is placed again.
