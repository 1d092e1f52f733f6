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
and capture modes, but csr_* counts from scan_clk in capture, since the
clk_cfg domain runs on scan_clk in both test modes.

In shift the outputs of every interface keep their budgets against
scan_clk, and the scan ports theirs. The functional inputs are not timed in
shift: every input of the segment, descriptor refill, posted write, flush
read, completion record and configuration interfaces, and rdc_s_data. While
shifting every scan flip-flop takes its scan input, and every endpoint of
these inputs is a scan flip-flop's D pin (``make check-inputs``), so no
register samples them. ``constraints/ports.sdc`` therefore counts their
delays in shift from a virtual clock of that mode, ``unsampled``, and
``constraints/shift.sdc`` cuts every path from that clock with a false path.
The resets and test_two_pulses count from scan_clk in shift, and are bounded
as in the other modes.

The abstract of the delivered views (``views/elbaite_rbs.lef``, layout of
release 1.4) has its 2,867 signal pins on the edges as follows. The block is 231.500 um by 144.830 um, the
LEF's SIZE, with its origin at the die's lower left corner as in the DEF and
the GDS. ``make views`` holds the LEF's SIZE and ORIGIN to the final DEF's
die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West
     - 750
     - 444 on M4, 306 on M6
   * - East
     - 809
     - 471 on M4, 338 on M6
   * - South
     - 576
     - 288 on M5, 288 on M7
   * - North
     - 732
     - 377 on M5, 355 on M7

The window is 90 um wide and centred over the block's staging and
command-queue macros; its pins stand from x = 85.74 um to x = 175.57 um
(pin centres). rdc_s_data[k] and rdc_n_data[k] stand at the same x,
even bits on M5 and odd bits on M7, so the TX builder's bus can run straight
through the block. Every other pin is on one of the two layers listed for its
edge, as the pin placer chose, and its position is in the block's DEF. Pins are
at least three tracks apart and 8 um from every corner.

Inside the block each data port that the block reads or drives meets a
BUFx3_ASAP7_75t_R of its own, within 15 um of its pin; the inputs that the
block does not read have none. The
constraints assume that each input is driven by a BUFx2_ASAP7_75t_R, each
clock by a BUFx4_ASAP7_75t_R, and that each output drives 3 fF.

rx_seg_tlen is not read, because the block counts the bytes it writes itself,
and may be tied off. csr_bresp and csr_rresp are constant OKAY.

Clocks
------

Speed grades
~~~~~~~~~~~~

The block comes in two speed grades on one layout (specification, section
Speed grades). Release 1.4 is signed off at both grades (README, Status;
run record ``release``, section Release 1.4). The timing models
``elbaite_rbs_slow.lib`` and ``elbaite_rbs_fast.lib`` are the SS and FF
corners and serve both grades; the grade is in the mode constraints' names.

.. list-table::
   :header-rows: 1

   * - 
     - Base grade
     - Fast grade
   * - clk_rx, clk_cfg
     - 833 ps, 1,666 ps
     - 769 ps, 1,538 ps
   * - clk_pcie, scan_clk
     - 1,000 ps, 10 ns
     - 1,000 ps, 10 ns
   * - Signed off by
     - ``signoff/elbaite_rbs.toml``, constraints with ``GRADE=base``,
       mode constraints ``elbaite_rbs_MODE.sdc``
     - ``signoff/elbaite_rbs_fast.toml``, constraints with ``GRADE=fast``,
       mode constraints ``elbaite_rbs_fast_MODE.sdc``
   * - ``EPOCH_TIME`` assumed
     - 36 cycles (reset value), 30.0 ns epochs
     - 36 cycles (reset value), 27.7 ns epochs
   * - Flush round trip covered at full rate (18 entries)
     - 470 ns
     - 431 ns

The port budgets, uncertainties and derates are the same absolute figures
in both grades. One set of timing models serves both.

Clocks of the base grade
~~~~~~~~~~~~~~~~~~~~~~~~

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

Each clock enters through its own on-chip controller (clk_cfg through its
mux), and the trees below them were built to at most 420 ps of insertion
delay from the clock pin, to match the neighbours, and at most 80 ps of skew.
The port budgets count from the mean clock arrival at the block's registers,
so they hold only when the chip's clock reaches the neighbours' registers at
about the same time. The Liberty views carry the insertion delay of each
corner in their clock pins' arcs. The constraints drive each clock pin from a
BUFx4_ASAP7_75t_R.

.. list-table:: Clock trees of the delivered layout, from sign-off's parasitics (``make check-clocks`` in the release run of 1.4, run record ``release``)
   :header-rows: 1

   * - Clock
     - Insertion delay SS, TT, FF
     - Skew SS, TT, FF
     - Port registers off the mean, SS
   * - clk_rx
     - 283, 219, 184 ps
     - 45, 38, 35 ps
     - 17 ps
   * - clk_cfg
     - 279, 196, 150 ps
     - 18, 12, 9 ps
     - 1 ps
   * - clk_pcie
     - 267, 204, 170 ps
     - 36, 29, 26 ps
     - 11 ps

The macros' clock pins sit behind clock gates in the memory wrappers, one
for each port, which pass an edge only when the port is accessed and pass
every edge while scan_en is high. The gated branches are balanced with the
rest of each tree, and their enables are timed as setup and hold checks of
the gates in every mode.

Every clock must run while its domain is in reset. In the test modes clk_rx and
clk_pcie must keep running as well, because they give the capture pulses and
clock the controllers' own registers, which arm again only after scan_en rises.

Resets
------

Each domain has its own active-low reset (rst_rx_n, rst_pcie_n, rst_cfg_n).
A reset is asserted asynchronously and released inside the block on the second
edge of its domain's clock. It must be held for at least four cycles of its
clock, with every clock running. No port accepts a transfer while the logic
behind it is in reset: rx_seg_tready, rx_desc_tready and rx_dreq_valid are low
while clk_rx is in reset, pw_valid, fl_req_valid and cr_valid while clk_pcie
is, and csr_awready, csr_wready, csr_arready, csr_bvalid and csr_rvalid while
clk_cfg is. The interface specification (Resets) gives what each reset alone
clears, keeps and loses. The three resets may be asserted in any order and any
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
       the packets whose records were not released. Buffers taken back can
       still receive the writes that the clk_pcie side finishes until
       rx_seg_tready rises.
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
#. Lower scan_en while scan_clk is low, at least 5.0 ns after a rising edge
   and at least 2.5 ns before the next. The next scan_clk rising edge is
   blocked in the fast domains and captures the clk_cfg domain. Three or four
   functional cycles later, depending on phase, each fast controller passes
   one or two pulses of its functional clock. Later scan_clk edges in capture
   clock the clk_cfg domain only.
#. Raise scan_en in the same window and shift the result out while the next
   pattern shifts in.

scan_en reaches every scan flip-flop, clock gate test enable and controller
through a buffer tree, whose paths the capture mode times against that
window; the delivered layout meets them at every corner and both grades
(release run of 1.4, run record ``release``).

The block has 20 chains, chain k between scan_in[k] and scan_out[k]. Every
chain lies within one clock domain, each domain has at least one, and the rest
are shared out so that the longest chain stays as short as it can. Chains are
numbered from west to east by their mean position after the first placement,
and their ports stand on the north edge on the side of the window where the
chain then lay. Once the clock trees are built, each domain's flip-flops are
ordered again by clock leaf into chains of the same lengths on the same ports.
No chain holds more than 800 flip-flops. The lengths, domains and end
flip-flops of each build are written to
``build/elbaite_rbs/reports/chains.txt``, which the test program must take,
since they move with every layout.

In the delivered layout (``chains.txt`` of the release run of 1.4, run
record ``release``) the chains hold 746 flip-flops eleven times and 736
once in the clk_rx domain, 780 six times and 777 once in the clk_pcie
domain, and 498 in the one clk_cfg chain.

Shifting must start at least 15.5 ns after the capture edge. Outside shift
scan_out is bounded only by the scan period of 10 ns from the last capture
pulse, which comes at most 5.0 ns after the capture edge, and the 420 ps of
tree follow it.

Every link of a chain runs from a flip-flop's inverted output to the next one's
scan input, and the last flip-flop drives the port buffer of scan_out, so a
bit is inverted once for every flip-flop it passes. The chains need no lockup
latch, because none crosses a domain. The scan branches of the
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
       of the controllers held off, and clk_cfg removed from timing by case
       analysis, since test_mode holds its mux gate shut
   * - ``constraints/capture.sdc``
     - Capture mode, with test_mode high, scan_en timed against scan_clk,
       the scan branches of the controllers held off, and clk_cfg removed
       from timing as in shift, since its domain runs on scan_clk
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
one mode file is read for each mode. The exceptions stand in
``constraints/crossings.sdc`` with their reasons, apart from the false
path from the functional inputs in ``constraints/shift.sdc`` (their delays
count from a virtual clock of that mode, ``unsampled``, which the false
path names), which holds
because every endpoint of those ports is a scan flip-flop's D pin (``make
check-inputs``). The design specification (Timing exceptions) lists them
all. clk_cfg may keep running in both test modes, as the testbenches run
it. Paths between asynchronous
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

Timed abstract
--------------

The Liberty views ``elbaite_rbs_slow.lib`` and ``elbaite_rbs_fast.lib`` model
the func mode at the slow and the fast corner. Each is written in a session
of its own corner from the final layout, with the parasitics that sign-off's
extraction gives, and with the constraints of the func mode without their
driving cells. The abstract check reads the block's own derates on both
sides (5% on every cell, the block's model included), so a top that derates
the block's cell as its own cells sees the port timing of the flat block. The
arcs of the clock pins count the block's own tree, so the top balances its
clocks to the insertion delay that the views give.

The timer that writes the models leaves out every exception with ``-to``.
Exceptions with ``-ignore_clock_latency`` bound a path without the tree, which
an arc from the clock pin can't show. The pins of these bounds therefore take
their arcs from models on ideal clocks, whose clock transitions, rising and
falling, early and late, are the tree's slews at the clock pins of the
registers that the pins reach: each reset port and test_two_pulses from a
model of its own, the scan ports from one shared model. A top that carries
the same bound on the pin then sees the block's own path.

.. list-table:: Exceptions at the block's pins in the func mode
   :header-rows: 1
   :widths: 22 30 48

   * - Pins
     - In the block
     - What the top carries
   * - rst_rx_n, rst_pcie_n, rst_cfg_n
     - ``set_max_delay -ignore_clock_latency`` of 833, 1000 and 1666 ps
       from the pin, no hold or removal check
     - The same bound and ``set_false_path -hold`` from the reset source
       through the pin. The model's arcs end at the synchronizers' clear
       pins, which is where the block's bound ends too.
   * - test_two_pulses
     - ``set_max_delay -ignore_clock_latency 833`` from the pin, no hold
       check
     - The same bound and hold false path from its source
   * - scan_in[19:0]
     - ``set_max_delay -ignore_clock_latency 10000`` from the pin outside
       shift, and in func no hold check from scan_clk to clk_cfg
     - The same bound, and ``set_false_path -hold -from scan_clk -to
       clk_cfg`` in the functional mode, which the model lost with its
       ``-to``
   * - scan_out[19:0]
     - ``set_max_delay -ignore_clock_latency 10000`` to the pin outside
       shift, lost from the model with its ``-to``
     - ``set_max_delay -ignore_clock_latency 10000`` to the top's
       capturing register or pin. The model's arcs count no tree, as the
       bound does.
   * - Every other pin
     - The budgets of ``constraints/ports.sdc``
     - The chip's own budgets. The clock-to-clock bounds of
       ``constraints/crossings.sdc`` cover paths inside the block, and each
       of these pins belongs to one clock only.

The test modes have no model. The top times shift and capture on the block's
netlist with its parasitics, using the mode files in ``views/`` or those of
``constraints/``. The scan ports in shift are timed against scan_clk with the
2,500 ps budgets above, and the func-mode arcs of the model do not apply to
them.

``make abstract-check`` times the block flat and through each model with the
func-mode constraints, and compares every port's setup and hold slack, or
late and early output slack, within 2 ps, and 16 ps on the scan ports. For
the delivered models, in the release run of 1.4 on each configuration's own
parasitics, it passes at both grades and both corners: the functional ports
within 0.98 ps, the reset ports within 0.18 ps and the scan ports within
4.88 ps (run record ``release``).

Power
-----

The block has one supply pair in one domain, with no power switching. VDD and
VSS leave the block as its M9 straps, 2.0 um wide at a 6 um pitch, running
north to south over the whole core, above M8 straps of the same size running
east to west. M7 straps of 0.544 um at a 10 um pitch join them to the M5 and
M6 straps over the core and the macros, and the cell rails are on M1 and M2.

The block's drop check feeds each net from bumps of 16 um on a 40 um lattice
for each net, VSS half a pitch off VDD in both directions, with each bump
feeding its net's M9 straps under it. The chip's grid must land on the straps
at least that densely. ``signoff/elbaite_rbs.power.toml`` lists the points,
and ``make power-sources`` writes them from the grid.

For the drop analysis each single-port macro draws 3 mW and each two-clock
macro 4 mW. On sign-off's workload the block draws 193.5 mW at both grades,
an estimate, since the macros' power is their typical-only Liberty and those
fixed figures. The static drop of the block from its bumps is 1.12% on VDD
and 1.14% on VSS at the base grade, and 1.14% on VDD and 1.16% on VSS at the
fast grade (release run of 1.4, run record ``release``). Drops add across
the levels and the limit of 2.5% per rail is shared out between them, so a
chip grid that feeds the block from above may add at most 1.36% on VDD and
1.34% on VSS down to the block's M9 straps, what the fast grade, the worse
of the two, leaves. Dynamic drop has not been judged.

The block's signals use M1 to M7 and its grid M1, M2 and M5 to M9. The LEF
abstract blocks every layer over the whole block, so the chip does not route
over it.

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

``make views`` writes the hand-off views from the final layout into
``build/elbaite_rbs/views/`` and reads each of them back. The small text views
that an integrator reads are also committed in ``views/``, and ``make
views-commit`` refreshes them from the build. Sign-off compares the committed
views with the rebuilt ones, so a stale view fails it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - File
     - Contents
   * - GDS
     - ``elbaite_rbs.gds`` (build)
     - The kit's cell layouts merged onto the final DEF, macros empty
   * - Netlist
     - ``elbaite_rbs.v`` (build)
     - The final netlist, without taps and fillers
   * - Parasitics
     - ``elbaite_rbs_slow.spef``, ``elbaite_rbs_fast.spef`` (build)
     - Extracted as sign-off extracts. The kit has one set of extraction
       rules, so both files hold the same RC.
   * - Abstract
     - ``elbaite_rbs.lef`` (committed)
     - Pins, supplies and an obstruction over the whole block on every layer
   * - Timed abstract
     - ``elbaite_rbs_slow.lib``, ``elbaite_rbs_fast.lib`` (committed)
     - The func mode at each corner (Timed abstract above)
   * - Constraints
     - ``elbaite_rbs_func.sdc``, ``elbaite_rbs_shift.sdc``,
       ``elbaite_rbs_capture.sdc`` for the base grade and
       ``elbaite_rbs_fast_func.sdc``, ``elbaite_rbs_fast_shift.sdc``,
       ``elbaite_rbs_fast_capture.sdc`` for the fast grade (committed)
     - Each mode written out flat, with the port budgets referenced to the
       registers at the mean clock arrival of the extracted layout
   * - Scan chains
     - ``build/elbaite_rbs/reports/chains.txt``
     - Lengths, domains and end flip-flops of each chain

The committed views name their generator in their first line. They are
from the layout of release 1.4 (tag ``v1.4``), signed off at both grades:
its release run rebuilt the layout from the RTL, and its final DEF and
netlist equal byte for byte those from which the views were written (run
record ``release``, section Release 1.4). Any item left open by sign-off
would stand in ``signoff/pending``, which is empty.

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - Check
   * - ``make views``
     - Reads back the LEF, each corner's parasitics, the mode constraints and
       the timing models, and holds the LEF's SIZE and ORIGIN to the final
       DEF's die, to the database unit
   * - ``make views-check-test``
     - Passes only if the views check fails on the origin against a copy of
       the final DEF whose die is moved by (0.052, 0.160) um
   * - ``make abstract-check``
     - Compares the port slacks of each timing model with the flat block
   * - ``make abstract-check-test``
     - Passes only if the abstract check fails on a scaled arc of pw_valid
   * - ``make exception-checks-test``
     - Breaks each rule of the test protocol in a copy of the benches, and
       passes only if every run stops on the check of its rule
   * - ``make check-inputs``
     - Fails unless every endpoint of the functional inputs is a scan
       flip-flop's D pin, which the false path of the shift mode needs
   * - ``make check-clocks``
     - Insertion delay and skew of each clock tree at SS, TT and FF
   * - ``make check-ports``
     - Fails unless each data port that the block reads or drives meets a
       BUFx3_ASAP7_75t_R of its own within 15 um of its pin

Known limitations
-----------------

* The macros have typical views only, derated by 10%, so every timing figure
  of the block and of its models is an estimate for the paths through them.
* Dynamic drop has not been judged, only static drop.
* The test modes have no timing model, and the top times them flat.
* The scan ports' arcs in the models are within 4.88 ps of the flat block,
  not 2 ps, because one set of clock slews per clock stands for every chain
  end (release run of 1.4, run record ``release``).
* The router's own extraction differs from sign-off's, so parasitics for
  the top must come from the views, not from the flow's intermediate
  files.

Build parameter
---------------

``EPOCH_ENTRIES`` sets the number of epochs that can wait for their flush
reads, from 16 to 48, and is 18 in the delivered build (``make
EPOCH_ENTRIES=N`` builds another). Eighteen entries cover the testbench's
flush round trip of 400 ns at both grades, as derived in the design
specification (Throughput). A chip whose round trip from a flush request to its
completion is longer needs more entries, at the cost of about 270 cells an
entry (run record ``epoch_entries``), and a new layout.
