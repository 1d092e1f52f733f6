Integration guide
=================

``elbaite_rbs`` is a hardened ASAP7 block, and the chip holds one instance for
each 400 GbE port. It comes with its own clock trees, power grid and scan
chains, and is placed as one macro between the NIC's receive path to the west,
the PCIe controller to the east and the TX builder to the south. This guide
gives what the chip must provide at the block's boundary. What is seen at the
ports and registers is specified in :doc:`interface`, and the design behind it
in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 22 7 14 9 10 11 11

   * - Interface
     - Ports
     - Pins
     - Side
     - Layers
     - Clock
     - Input budget
     - Output budget
   * - Segments
     - rx_seg_*
     - 601
     - west
     - M4, M6
     - clk_rx
     - 375 ps
     - 335 ps
   * - Descriptor refill
     - rx_dreq_*, rx_desc_*
     - 149
     - west
     - M4, M6
     - clk_rx
     - 375 ps
     - 335 ps
   * - Posted writes
     - pw_*
     - 716
     - east
     - M4, M6
     - clk_pcie
     - 500 ps
     - 500 ps
   * - Flush reads
     - fl_*
     - 27
     - east
     - M4, M6
     - clk_pcie
     - 400 ps
     - 400 ps
   * - Completion records
     - cr_*
     - 66
     - east
     - M4, M6
     - clk_pcie
     - 400 ps
     - 400 ps
   * - Read completions in
     - rdc_s_data
     - 576
     - south, window
     - M5, M7
     - clk_pcie
     - 500 ps
     -
   * - Read completions out
     - rdc_n_data
     - 576
     - north, window
     - M5, M7
     - clk_pcie
     -
     - 500 ps
   * - Configuration
     - csr_*
     - 106
     - north, west of window
     - M5, M7
     - clk_cfg
     - 670 ps
     - 670 ps
   * - Clocks and resets
     - clk_rx, clk_cfg, rst_rx_n, rst_cfg_n
     - 4
     - north, west of window
     - M5, M7
     -
     -
     -
   * - Clocks, resets and test
     - clk_pcie, scan_clk, rst_pcie_n, scan_en, test_mode, test_two_pulses
     - 6
     - north, east of window
     - M5, M7
     -
     -
     -
   * - Scan chains
     - scan_in[19:0], scan_out[19:0]
     - 40
     - north, beside their chains
     - M5, M7
     - scan_clk
     - 2,500 ps
     - 2,500 ps

A budget is the delay outside the block, from the clock edge at the
neighbour's register to the pin or back. Minimum delays are 0 ps on every
port, so the block meets hold against a neighbour that changes its output at
the clock edge. The budgets apply against the functional clocks in the func
and capture modes. In shift every interface keeps its budget against scan_clk,
and csr_* is timed against scan_clk in both test modes.

The window is 90 um wide and centred over the block's staging and
command-queue macros. rdc_s_data[k] and rdc_n_data[k] stand at the same x,
even bits on M5 and odd bits on M7, so the TX builder's bus can run straight
through the block. Every other pin is on one of the two layers listed for its
edge, as the pin placer chose, and its position is in the block's DEF. Pins are
at least three tracks apart and 8 um from every corner.

Inside the block each data port meets a BUFx3_ASAP7_75t_R of its own. The
constraints assume that each input is driven by a BUFx2_ASAP7_75t_R, each
clock by a BUFx4_ASAP7_75t_R, and that each output drives 3 fF.

rx_seg_tlen is not read, because the block counts the bytes it writes itself,
and may be tied off. csr_bresp and csr_rresp are constant OKAY.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - Clock
     - Period
     - Source
     - Required relation
   * - clk_rx
     - 833 ps
     - NIC clock unit
     - None beyond its period, which must not exceed 833 ps
   * - clk_cfg
     - 1666 ps
     - clk_rx divided by two
     - Rising edges on every second rising edge of clk_rx, aligned at the
       block's pins
   * - clk_pcie
     - 1000 ps
     - PCIe controller
     - Asynchronous to clk_rx and clk_cfg, any phase
   * - scan_clk
     - 10 ns
     - Tester
     - Asynchronous to the functional clocks

The constraints time clk_cfg and clk_rx as related clocks, with zero offset at
the pins and only the uncertainties given in the design specification
(Clocks). Inside the block the clk_cfg tree is delayed until its mean arrival
matches that of clk_rx. An offset between the two clocks at the pins therefore
comes straight off the paths between the two domains, and must be held within
the chip's own clock budget. Every crossing between clk_cfg and clk_rx is
synchronized in the RTL, so an unrelated clk_cfg would still work, but it would
need new constraints and a new sign-off.

The clock trees of each domain are to have at most 420 ps of insertion delay
from the clock pin to every register and macro, to match the neighbours, and at
most 80 ps of skew. The port budgets count from the mean clock arrival at the
block's registers, so they hold only when the chip's clock reaches the
neighbours' registers at about the same time. Insertion delay and skew have not
been measured yet, because the flow has been recorded through placement only.

Every clock must run while its domain is in reset. In the test modes clk_rx and
clk_pcie must keep running as well, because they give the capture pulses and
clock the controllers' own registers, which arm again only after scan_en rises.

Resets
------

Each domain has its own active-low reset (rst_rx_n, rst_pcie_n, rst_cfg_n).
A reset is asserted asynchronously and released inside the block on the second
edge of its domain's clock. It must be held as the interface specification
(Resets) requires. The three resets may be asserted in any order and any
combination, and each domain can be reset alone while the others carry
traffic.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Also to be done by the chip
     - Ready again
   * - rst_rx_n
     - The descriptor source must forget refill requests that were outstanding,
       because after the reset every queue asks for four descriptors again and
       an answer to an old request would count as an answer to a new one.
       Software must take back the buffers that were held or asked for, and
       the packets whose records were not released.
     - When rx_seg_tready rises (STATUS bit 0), after the sweep of 128 clk_rx
       cycles, the load of the configuration copy and the link handshake
       with the clk_pcie side
   * - rst_pcie_n
     - The PCIe controller must be reset together with the clk_pcie domain,
       so that no flush completion from before the reset can arrive after
       it. rdc_n_data reads zero through the reset.
     - When STATUS bit 1 reads 1 and rx_seg_tready rises again
   * - rst_cfg_n
     - Software must write all three control registers again if it used other
       than their reset values. Until then the fast domains keep their last
       copies, and the first write to CTRL or EPOCH_TIME publishes both of
       them, with the reset value of the one not written.
     - When the AXI4-Lite ready outputs rise

A reset of clk_rx or clk_pcie cuts the packet in progress, which is counted in
DROPPED. The segment source need not wait for the block, since segments that
arrive after a reset are discarded up to the next packet start.

In the test modes each reset synchronizer passes its pin straight to its
domain. The tester sets the reset pins before a pattern and holds them through
shift and capture.

Test modes and scan
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - test_two_pulses
     - Fast domains
     - clk_cfg domain
   * - func
     - 0
     - 0
     - any
     - clk_rx, clk_pcie
     - clk_cfg
   * - shift
     - 1
     - 1
     - static
     - scan_clk
     - scan_clk
   * - capture
     - 1
     - 0
     - 0 for one pulse, 1 for two
     - clk_rx, clk_pcie pulses
     - scan_clk

test_mode and test_two_pulses are static and must not change during a pattern.
In the functional mode scan_en must be held low, because it opens every clock
gate of the logic and switches every scan flip-flop to its scan input.

A pattern is applied as follows.

#. Set test_mode high, test_two_pulses to the pulse count of the pattern, and
   the resets as the pattern needs them.
#. Shift with scan_en high, one bit per scan_clk rising edge into every chain
   at once.
#. Lower scan_en between two scan_clk edges. The next scan_clk rising edge is
   blocked in the fast domains and captures the clk_cfg domain. Three or four
   functional cycles later, depending on phase, each fast controller passes
   one or two pulses of its functional clock. Later scan_clk edges in capture
   clock the clk_cfg domain only.
#. Raise scan_en and shift the result out while the next pattern shifts in.

The block has 20 chains, chain k between scan_in[k] and scan_out[k]. Every
chain lies within one clock domain, each domain has at least one, and the rest
are shared out so that the longest chain stays as short as it can. Chains are
numbered from west to east by their mean position, and their ports stand on
the north edge on the side of the window where the chain lies. No chain holds
more than 800 flip-flops. The lengths, domains and end flip-flops of each
build are written to ``build/elbaite_rbs/reports/chains.txt``, which the test
program must take, since they move with every layout.

Every link of a chain runs from a flip-flop's inverted output to the next one's
scan input, so a bit is inverted once for every flip-flop it passes. The chains
need no lockup latch, because none crosses a domain. The scan branches of the
three controllers are balanced against each other, and the hold of paths
between domains in shift is repaired inside the block. The six registers of
each fast controller are not scan flip-flops. The project generates no test
patterns. Its own check shifts a pattern through every chain of the netlist
(``make check-scan``).

Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``constraints/func.sdc``
     - Functional mode, with test_mode and scan_en held low by case analysis
       and the scan branches of the controllers held off
   * - ``constraints/shift.sdc``
     - Shift mode, with test_mode and scan_en held high, the functional gates
       of the controllers held off and clk_cfg held low
   * - ``constraints/capture.sdc``
     - Capture mode, with test_mode high, scan_en low and clk_cfg held low,
       since its domain runs on scan_clk
   * - ``constraints/clocks.sdc``
     - The four clocks (clk_cfg in the functional mode only), their
       uncertainties, propagated clocks once a tree exists, 5% derates on
       cells and nets and 10% on the macros
   * - ``constraints/ports.sdc``
     - Drivers and loads, and the budgets of every interface against the
       clock of its domain in the mode
   * - ``constraints/crossings.sdc``
     - Bounds and hold exceptions between asynchronous clocks, on the reset
       pins, on test_two_pulses and on the scan ports outside shift

Each mode file sets the Tcl variable ``mode`` and reads the other three, so
one mode file is read for each mode. Every exception stands in
``constraints/crossings.sdc`` with its reason. Paths between asynchronous
clocks are bounded by the shorter period without clock latency, with no hold
check, instead of being cut. The reset pins and test_two_pulses are bounded by
one period of their domain with no hold or removal check.

Port budgets are written as ``set_input_delay`` and ``set_output_delay``
with the options that ``at_mean_arrival`` returns. That procedure comes from
the sign-off installation, and ``constraints/ports.sdc`` reads it by its
absolute path, ``/opt/signoff/sdc.tcl``. When the global ``clock_tree_built``
is set to 1 before the constraints are read, clocks are propagated and each
budget is referenced to the register clock pin nearest the domain's mean
arrival. Without it the budget is against the ideal clock. A chip environment
without that file must provide an ``at_mean_arrival`` of its own or reference
the budgets to the clock alone.

The limits and budgets that sign-off holds the block to stand in
``signoff/elbaite_rbs.limits.toml``, and those of the clocks and ports outside
its modes in ``signoff/elbaite_rbs.constraints.toml``.

Power
-----

The block has one supply pair in one domain, with no power switching. VDD and
VSS leave the block as its M9 straps, 1.6 um wide and 20 um apart for each net,
running north to south over the whole core. The M8 straps below them run east
to west at the same width and pitch.

The chip's grid must land on these straps at supply points no more than 40 um
apart along each net. This is the source model of the block's own drop check,
which holds each rail within 2.5% from those points down. Drops add across the
levels, so the chip must budget its own drop down to the straps on top of the
block's 2.5%.

For the drop analysis each single-port macro draws 3 mW and each two-clock
macro 4 mW, 84 mW in all, and the logic adds about 40 mW by estimate. No power
has been measured on the block yet. The block's signals use M1 to M7 and its
grid M1, M2 and M5 to M9, so the chip can route over the block only on M8 and
M9 between the straps, once an abstract gives that room.

Macros and views
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 26 20 24

   * - Macro
     - Count
     - Use
     - Ports
     - Size (um)
   * - fakeregfile_128x64
     - 10
     - Queue state (2), staging buffer (8)
     - one write, one read port
     - 8.36 x 33.6
   * - fakeregfile_64x64
     - 8
     - Command queues
     - one write, one read port
     - 8.36 x 28.0
   * - fakeram_256x128
     - 2
     - Descriptor cache
     - one port
     - 16.72 x 84.0
   * - fakeram_256x64
     - 2
     - Completion records
     - one port
     - 16.72 x 42.0

Every macro comes from the ASAP7 kit with its LEF and a Liberty view. The
Liberty is typical only and stands in at the slow and the fast corner, with a
derate of 10% in the constraints, so every timing figure of the block rests on
an estimate for the macros. The kit's simulation models do not match the
macros' ports, and the testbench uses the project's own models in
``tb/macros/``. None of the macros has a layout, so they are empty cells in
the block's GDS, and DRC and LVS at the chip must treat them as black boxes.

Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - View
     - File
     - Target
     - State
   * - GDS
     - ``build/elbaite_rbs/6_final.gds``, the kit's cell layouts merged onto
       the final DEF, macros empty
     - ``make gds``
     - Not yet produced in a recorded run
   * - DEF
     - ``build/elbaite_rbs/6_final.def``
     - ``make final``
     - Not yet produced in a recorded run. The placed
       ``build/elbaite_rbs/5_place.def`` of ``make place`` exists.
   * - Netlist
     - ``build/elbaite_rbs/6_final.v``, without taps and fillers
     - ``make final``
     - The placed ``build/elbaite_rbs/5_place.v`` exists and is proven equal
       to the RTL with scan_en low (``make equiv``)
   * - Constraints
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc`` and the three
       files they read
     -
     - Exist
   * - Scan chains
     - ``build/elbaite_rbs/reports/chains.txt``
     - ``make place``
     - Exists for every placed build
   * - Parasitics
     - none
     -
     - No SPEF is written. The final stage extracts parasitics for its own
       timing report only.
   * - Abstract
     - none
     -
     - No LEF abstract exists yet
   * - Timed abstract
     - none
     -
     - No Liberty view of the block exists yet

The block is not signed off. Every open item stands in ``signoff/pending``,
and the clock tree, routing, hold, the fast corner and the static drop have
not been measured yet.

Build parameter
---------------

``EPOCH_ENTRIES`` sets the number of epochs that can wait for their flush
reads, from 16 to 48, and is 16 in the delivered build (``make
EPOCH_ENTRIES=N`` builds another). Sixteen entries cover the testbench's flush
round trip of 400 ns with little to spare, as derived in the design
specification (Budgets). A chip whose round trip from a flush request to its
completion is longer needs more entries, at the cost of about 270 cells an
entry (run record ``epoch_entries``), and a new layout.
