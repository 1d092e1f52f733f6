Design specification
====================

``elbaite_rbs`` is the receive buffer selector of one 400 GbE port of a
dual-port SmartNIC, hardened in ASAP7. The chip holds one instance per port.
Received packets arrive as 512-bit segments on the clk_rx side (1.2 GHz in
the base grade, 1.3 GHz in the fast grade; Clocks below). The
block finds the buffer that software posted for each byte in the memory of
one of eight GPUs, collects the bytes into writes, and issues them as posted
PCIe writes on the clk_pcie side (1.0 GHz). Writes are grouped into epochs,
and a packet's completion record is released only after a zero-length flush
read has returned from every GPU that its epoch wrote to. The block also
carries the TX builder's 576-bit read-completion bus from its south edge to
its north edge through two register stages.

The block is one hardened level with 22 SRAM macros and, at the default
``EPOCH_ENTRIES`` of 18, about 55,000 placed cells before the clock tree. Every
port, register and outcome that can be seen at the pins is specified in
:doc:`interface`, which this document does not repeat. The findings of the
plan's review and the test that covers each are in :doc:`design_review`.

Figures measured on the design name the run record in ``runs/`` that holds
them. Every timing figure rests on the macros' typical-only Liberty, derated
by 10%, and is an estimate to that extent.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 24 14 44

   * - Unit
     - Module
     - Clock
     - Contents
   * - Ingress
     - ``rbs_ingress``
     - clk_rx
     - Four-entry segment buffer written straight from the rx_seg pins,
       issue point, descriptor capture with a holding register, refill
       request output
   * - Queue state
     - ``rbs_queue_state``
     - clk_rx
     - Two fakeregfile_128x64 that form one word per queue, bypass from two
       write-back registers and from a descriptor install, clearing sweep
   * - Descriptor cache
     - ``rbs_descriptor_cache``
     - clk_rx
     - Two fakeram_256x128 banks (queue LSB selects the bank), slot head,
       fill and request counts of 128 queues in flip-flops, refill scan
   * - Splitter
     - ``rbs_splitter``, ``rbs_offset_stage``, ``rbs_byte_rotator``,
       ``rbs_staging_writer``, ``rbs_epoch_unit``, ``rbs_record_builder``
     - clk_rx
     - Offset loop, buffer-end replay, write cuts, byte rotation, staging
       line writes with residue, command and marker pushes, epoch open and
       close, record build, credits
   * - Staging buffer
     - ``rbs_staging_buffer``
     - clk_rx write, clk_pcie read
     - Eight fakeregfile_128x64, one 8-byte lane each, as a ring of 128 lines
       of 64 bytes with release marks and a Gray tail
   * - Command queues
     - ``rbs_command_queue`` (8)
     - clk_rx write, clk_pcie read
     - One fakeregfile_64x64 per GPU with Gray pointers and a head register
   * - Write issuer
     - ``rbs_write_issuer``
     - clk_pcie
     - Round robin over GPUs, two prefetched commands, staging read, header
       build, two-beat output buffer, epoch marker store
   * - Completion orderer
     - ``rbs_completion_orderer``
     - clk_pcie
     - Epoch table of ``EPOCH_ENTRIES`` entries, flush tags and timer, two
       fakeram_256x64 record banks, in-order release, credits
   * - Crossing FIFOs
     - ``rbs_gray_fifo`` (2)
     - clk_rx to clk_pcie
     - Epoch FIFO (64 x 14 bits) and record FIFO (8 x 64 bits) in flip-flops
   * - Link reset
     - ``rbs_link_leader``, ``rbs_link_follower``
     - clk_rx, clk_pcie
     - Handshake that stops, drains and clears the crossing path after a
       reset of either fast domain
   * - Configuration
     - ``rbs_config``, ``rbs_config_copy`` (2), ``rbs_event_count``,
       ``rbs_event_total``
     - clk_cfg, copies in clk_rx and clk_pcie
     - AXI4-Lite slave, control and status registers, domain copies,
       event counters
   * - Pass-through
     - ``rbs_passthrough``, ``rbs_pipe_stage`` (2)
     - clk_pcie
     - Two 576-bit register stages, one at each edge
   * - Clocking
     - ``rbs_clock_controller`` (2), ``rbs_clock_mux``, ``rbs_reset_sync``
       (3)
     - per domain
     - On-chip clock controllers of clk_rx and clk_pcie, scan mux of clk_cfg,
       reset synchronizers

Macros, clock gates and synchronizers are instantiated only through their
wrappers: ``rbs_ram_256x128``, ``rbs_ram_256x64``, ``rbs_ram_regfile_128x64``,
``rbs_ram_regfile_64x64``, ``rbs_clock_gate`` (ICGx2 with a test enable) and
``rbs_sync_cell`` (two flip-flops). The two kit cells that are instantiated
directly are the OR2 that merges the branches of each clock controller and mux,
and the AO22 of each reset synchronizer's mode select.

Each memory wrapper clocks its macro through a clock gate per port, enabled
by that port's own enable (the write enable, the read enable, or the chip
enable of a single-port RAM), so that a macro's clock pin toggles only on the
edges that access it. The macro's enable pins still see the same enables.
The read port of the queue-state macros is read in every cycle and keeps its
clock. The gates' test enable is scan_en, as for every functional clock gate.

Segment path
------------

The clk_rx side accepts one segment per cycle. A segment is one beat of up to
64 bytes of one packet, valid bytes contiguous from byte 0. The path has four
register stages, each named below by the work done in the cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - Ingress
     - The beat is written into one of four entries, each with its own clock
       gate, at the edge that accepts it. The entry keeps the data, the byte
       count and unused-byte count formed from rx_seg_tkeep, the queue, the
       packet marks, the payload limit in force and the packet's sequence
       number. The oldest entry not yet issued is the issue point. The queue
       word and the descriptor slot state are read for the queue of the issue
       point in every cycle, with or without a segment there, so the macro
       address comes from registers only.
   * - Offset
     - The queue word arrives from the macro (218 ps after the edge) or from
       a bypass. The new 14-bit offset, the buffer-end decision and the stall
       decision are formed, the word is written back and a used-up
       descriptor is consumed.
   * - Cut
     - The segment's data is read from its entry, which is freed with its last
       pass. The line address, the end of the write and the whole-lane part
       of the rotation are formed. The epoch unit and the record builder see
       the pass here.
   * - Write
     - The rotation within each 8-byte lane finishes, bytes below the pass's
       offset are merged from the residue of the open write, and one staging
       line is written with a byte mask. A write that ends here is pushed to
       its GPU's command queue one cycle later.

A cycle without issue follows every packet end, which gives the staging
writer a slot for a packet's last line.

Queue word and offset loop
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each queue has one 93-bit word: the 14-bit offset in the current buffer, a
valid bit, the current descriptor (address bits 47:6, index of the last
64-byte block, GPU, buffer_id), the GPU as an 8-bit mask, and whether the
offset lies in the last block. The low macro holds the offset, valid bit and
the short fields, the high macro the address.

A word reaches the macro two edges after its segment leaves the offset stage,
so the two younger segments take it from the write-back registers. The source
(install, newer write-back, older write-back or macro) is chosen in the cycle
of the read and registered in four one-hot copies, each driving a quarter of
the word. A descriptor being installed is newer than any write-back of its
queue.

The offset update is the loop that must close in one clk_rx cycle. The carry
out of the low six offset bits is found as a compare of the offset with the
bytes that fill the segment's block, which the ingress entry already holds.
Since buffers end on a 64-byte boundary and the offset is always below the
end, a buffer end is reached exactly when that carry occurs in the last block.
The last-block flag is formed from the write-back registers, off the loop, and
a 16 KB buffer has last block 255, so its end is seen. No separate page
compare exists because every write ends at a multiple of the payload limit,
which divides 4 KB.

Descriptors
~~~~~~~~~~~

A descriptor is kept in the cache as 70 of the macro's 128 bits: address bits
47:6, the index of the last 64-byte block, GPU, buffer_id and a flag for a
buffer of one block. The bank is the queue's LSB and the address is the rest of
the queue with the slot number. A descriptor is installed into the queue word
when the offset stage finds the current buffer used up or invalid while a
further descriptor is held. An arrival is stored one cycle after its slot
state is read, and an install read of the same bank goes first.

Refill requests come from a scan over groups of eight queues in queue order,
from queue 0 after a reset, one request per queue for every slot that is
neither filled nor asked for. The slot counts of all 128 queues are
flip-flops, and the updates of a consume and a request are decoded as a mask
of the group and a mask of the queue within it.

Stalls and replays
~~~~~~~~~~~~~~~~~~

The offset stage never holds a segment. A segment that cannot go on is sent
back to the issue point (a rewind) and issued again, and the segments behind
it follow in order. A segment is rewound when:

* it starts a packet and no epoch entry or no record slot is free;
* it ends a packet and the open epoch already holds 16 records or the record
  builder is full;
* an epoch marker has waited two cycles for a cycle without a write push;
* the command queue of its buffer's GPU has fewer than seven free entries, or
  the staging ring fewer than five free lines, as counted on the clk_rx side;
* its queue's buffer is used up and a further descriptor is held, which is
  then installed.

A segment can add two writes and an epoch marker. The reserves of seven
entries and five lines also cover the pushes and line writes of the cycles
that the registered counts do not show yet.

A segment that runs past a buffer end is placed up to the end, and the rest is
replayed against the next descriptor with the count of bytes already placed.
When the segment that fills a buffer exactly is followed at the issue point by
one of the same queue, that one is cancelled and replayed, because its word
was read with the used-up descriptor. Without a further descriptor the packet
is truncated there. A segment's ingress entry is freed only with its last
pass, so a replay reads the segment again from there.

Writes and staging
~~~~~~~~~~~~~~~~~~

A write ends at the next address that is a multiple of the payload limit (128
or 256 bytes, from CTRL), at a buffer end, or at the packet end. A packet
always starts a new staging line, so every line belongs to exactly one write,
and a 1,500-byte packet needs at most 25 lines. Bytes of the open write that
belong to the next line stay in the residue register. The last line of a
packet goes out in the free cycle after its last pass.

.. list-table:: Command entry (64 bits)
   :header-rows: 1

   * - Bits
     - Write
     - Epoch marker
   * - 47:0
     - Byte address of the first byte
     - Bits 5:0 hold the epoch entry, the rest zero
   * - 55:48
     - Byte count less one
     - Zero
   * - 62:56
     - First staging line
     - Zero
   * - 63
     - 0
     - 1

The queue and last-packet bit of each write are kept in eight flip-flops per
staging line, at the write's first line, and read by the issuer when the write
starts.

Epochs on the clk_rx side
~~~~~~~~~~~~~~~~~~~~~~~~~

An epoch opens with the first pass that writes data or ends a packet after a
close. It closes when it reaches EPOCH_TIME or holds 16 records, and only when
no close is still sending markers and, while a packet is open, an entry is
free for the next epoch. On a close, one marker is pushed into the command
queue of every GPU that the epoch wrote, in a cycle without a write push, and
the epoch's GPU mask, record count and packet-open bit are written to the
epoch FIFO. The record of each packet goes to the record FIFO through a
two-entry buffer in the record builder.

Packet starts are gated by credits that return from the orderer as Gray
counts of released epochs (7 bits) and released record slots (10 bits). They
are decoded into registers and seen up to three cycles late, which only makes
the room smaller. The 512 record slots therefore cannot overflow at any
``EPOCH_ENTRIES``.

Write path
----------

Each command queue keeps its head in a register. Its macro is read at the
next word in every cycle until that word is taken, and a word counts as there
once the write pointer that passed it has come through both synchronizer
stages, so it was written at least one clk_pcie period before the read that
shows it. The head also carries the write's span, from which the issuer takes
its line count.

The write issuer chooses among the command queue heads round robin, once for
writes and once for markers, so a marker never takes a write's turn. A write is
eligible when its GPU's pw_gpu_ready bit (registered) is high and it can be
read from staging in the next cycle. Two chosen commands are held, so a write
can start in the cycle after the last line of the one before. Note that
pw_gpu_ready is sampled at the choice, three or more clk_pcie cycles before the
write's first beat is shown.

A line read from staging waits in the macro output until it can move into the
two-beat output buffer. pw_ready reaches only registers (sixteen copies), so a
beat's transfer is known one cycle late and the pins show the older of the two
entries, selected by a register. The staging lines of a write go back to the
ring once its last line has been read, and the ring's tail advances over
released lines only, one per cycle, so its Gray code changes one bit at a time.

Markers wait in a store of four. A marker becomes due once every write chosen
before it has sent pw_eop, which makes the flush ordering rule of the interface
specification hold. Each stored marker keeps the 4-bit count of writes chosen
before it and a due bit. The bit is registered from the count of writes done in
the next cycle, is set once that count has reached the marker's, and then stays
set until the entry takes a new marker. A marker can wait behind mk_ready, and
so behind fl_req_ready, for any time while writes to other GPUs complete, and
the counts would wrap past it.

Completion orderer
------------------

The orderer keeps one entry per open epoch, up to ``EPOCH_ENTRIES``. Each entry
holds a failed bit, a deadline, and per GPU a generation bit, whether a flush
read was sent, whether it is done and, for each generation, whether its tag is
busy. A due marker becomes one flush request with the tag
{generation, entry, GPU}. Flush requests and completion records leave through
two-entry output buffers like the one of the posted writes, and every port
input is registered before use.

A tag is busy from the transfer of its read to its completion, across a
time-out and a link clear, and only a reset of clk_pcie frees it. The
generation belongs to the pair of entry and GPU. While the pair has no read of
the entry's present use, it takes the other generation in the cycle in which
its own tag is busy and the other's is free, so a released entry whose read
timed out, and an entry whose read a link clear cut off, come back with a free
tag. From the marker to the release or link clear the pair's generation holds,
since completions are matched against it. A marker whose tag is still busy
fails the epoch at once and sends nothing, which counts as a flush time-out.
With the rule above this happens only while the tags of both generations of
the pair are out. This is how a lost completion is kept from releasing a newer
epoch while no request ever waits for a tag.

The rule was first one generation per entry, changed at a release or link
clear unless a tag of the other generation was busy on any GPU. After a reset
of clk_rx that let a marker fail with only its own generation out, which the
ordering model and the flush tag testbench (``make bench-flush-tags``) showed,
and which commit 70ccd9d had not removed.

The flush timer is one free-running count with one deadline per entry. A new
deadline is FLUSH_TIMEOUT after the read's transfer is seen, or one cycle after
the latest deadline given so far if that is later, so deadlines never go
backwards, at most one entry expires in a cycle, and reads time out in the
order they were sent even after FLUSH_TIMEOUT is lowered. A second read of the
same entry moves the entry's deadline, and every read of the entry still
awaited times out at that deadline.

The oldest epoch is complete once every GPU of its mask is done. Its records
are read from the two banks, which take records alternately, and leave on cr_*
in arrival order. A write to a bank wins over a read of the same bank, which
then waits a cycle. A failed epoch sets flush_error in all its records. When a
failed epoch closed with a packet open, the error is carried into the first
record of the next epoch, and on through empty epochs, so the record of a
packet that spans epochs carries it. Released record slots and epochs go back
to clk_rx as Gray counts.

Configuration
-------------

The AXI4-Lite slave, the registers and the counters run on clk_cfg. The
clk_rx side uses payload_128 and EPOCH_TIME (9 bits) and the clk_pcie side
FLUSH_TIMEOUT (16 bits), each from a copy of its own. A copy loads through a
four-phase handshake. A register write marks the copy dirty, and in the next
cycle clk_cfg takes the values from the registers, holds them and raises a
request. The copy loads on the synchronized request at the next point between
packets (clk_rx) or between writes (clk_pcie) and then answers. After its own
reset a copy holds the reset values and asks clk_cfg for a load, and the
domain accepts no transfer until that load is done. A reset of clk_cfg leaves
both copies as they are.

Events are counted in 6-bit Gray counts in their own domain and added into
32-bit totals on clk_cfg. A count restarts only while clk_cfg is in reset too,
and the totals start eight cycles after a reset of clk_cfg.

Crossings
---------

Domains meet only at the structures below. Every synchronizer is
``rbs_sync_cell``, two flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Structure
     - Direction
     - Scheme
   * - Command queue pointers
     - clk_rx and clk_pcie
     - 7-bit Gray write and read pointers, 64 entries in the macro
   * - Staging ring tail
     - clk_pcie to clk_rx
     - 8-bit Gray, one line per cycle. Line data in the macros and the
       queue and last bit in flip-flops are read only behind a synchronized
       command pointer.
   * - Epoch and record FIFOs
     - clk_rx to clk_pcie
     - ``rbs_gray_fifo``, power-of-two depth or elaboration fails
   * - Credits
     - clk_pcie to clk_rx
     - Gray counts of released epochs (7 bits) and record slots (10 bits)
   * - Event counts
     - clk_rx, clk_pcie to clk_cfg
     - 6-bit Gray counts
   * - Configuration copies
     - clk_cfg to clk_rx, clk_pcie
     - Held values with a four-phase request and acknowledge
   * - Link reset
     - clk_rx and clk_pcie
     - Levels leader_up and follower_up, each held until answered
   * - Status
     - clk_rx, clk_pcie to clk_cfg
     - Levels straight from a flip-flop
   * - Capture trigger
     - scan_clk to clk_rx, clk_pcie
     - Level, synchronized in each clock controller

Each crossing is listed with its scheme and reason in
``signoff/elbaite_rbs.logic.toml``.

The constraints bound every path between asynchronous clocks by the shorter
period, without clock latency, in the grade being timed:

.. list-table::
   :header-rows: 1

   * - Path
     - Base grade
     - Fast grade
   * - clk_rx and clk_pcie, both ways; scan_clk and clk_rx; rst_rx_n;
       test_two_pulses
     - 833 ps
     - 769 ps
   * - clk_cfg and clk_pcie, both ways; scan_clk and clk_pcie; rst_pcie_n
     - 1,000 ps
     - 1,000 ps
   * - rst_cfg_n
     - 1,666 ps
     - 1,538 ps
   * - scan_in and scan_out outside shift
     - 10 ns
     - 10 ns

A synchronizer's first flip-flop has its destination's period less its own
clock-to-output and the second flip-flop's setup time to resolve. For the
synchronizers' SDFHx1 at SS, from the Liberty at 40 ps of clock and data
transition and 1.44 fF of load, clock-to-output is 92.5 ps (97.1 ps with the
5% late derate) and setup 33.2 ps, 130 ps in all:

.. list-table::
   :header-rows: 1

   * - Destination
     - Base grade
     - Fast grade
   * - clk_rx (command queue read pointers, staging tail, credits, link
       reset, configuration copy, capture trigger)
     - 833 - 130 = 703 ps
     - 769 - 130 = 639 ps
   * - clk_pcie (command queue write pointers, epoch and record FIFOs, link
       reset, configuration copy, capture trigger)
     - 1,000 - 130 = 870 ps
     - 870 ps
   * - clk_cfg (event counts, status)
     - 1,666 - 130 = 1,536 ps
     - 1,538 - 130 = 1,408 ps

These are bounds from the cell's tables; the wire between the two flip-flops
of a synchronizer and the tree's skew between them take a few picoseconds
more, which sign-off's setup check of the second flip-flop includes.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 7 15 22 20

   * - Use
     - Macro
     - Count
     - Ports
     - Organisation
     - Size (um)
   * - Queue state
     - fakeregfile_128x64
     - 2
     - write and read on clk_rx
     - 128 queues, 51 + 42 bits used
     - 8.36 x 33.6
   * - Descriptor cache
     - fakeram_256x128
     - 2
     - one port on clk_rx
     - 64 queues x 4 slots per bank, 70 bits used
     - 16.72 x 84.0
   * - Staging buffer
     - fakeregfile_128x64
     - 8
     - write on clk_rx with bit mask, read on clk_pcie
     - 128 lines, 8 bytes of each line per macro
     - 8.36 x 33.6
   * - Command queues
     - fakeregfile_64x64
     - 8
     - write on clk_rx (mask tied high), read on clk_pcie
     - 64 entries of 64 bits per GPU
     - 8.36 x 28.0
   * - Completion records
     - fakeram_256x64
     - 2
     - one port on clk_pcie
     - 512 records, alternating between the banks
     - 16.72 x 42.0

The macros cover 8,895 um2. Every macro pin is on the macro's west edge on M4,
and the macros block M1 to M4 over their whole area. Their Liberty is a typical
view only, with 218 ps from clock to output and 50 ps setup and hold, and it
stands in at the slow and the fast corner with a derate of 10% (twice that of
the cells). The kit's simulation models of these macros do not match their
ports, so the testbench uses the project's own models in ``tb/macros/``. None
of the macros has a layout, and they remain black boxes in the GDS.

Clocks
------

Speed grades
~~~~~~~~~~~~

One layout serves two speed grades. The base grade runs the statement of
work's clocks; the fast grade runs clk_rx at 769 ps (1.3 GHz) and clk_cfg,
still edge-aligned 2:1 with it, at 1,538 ps. clk_pcie is the PCIe
controller's clock and scan_clk the tester's, the same in both. Every other
figure is the statement of work's in both grades, in the same absolute
values: uncertainties, derates, port budgets in picoseconds, insertion and
skew, the port-register offset, the SLVT share, drop, outline and the bench
goals. The constraints take the grade from the variable ``GRADE`` (base or
fast), and every period and every bound derived from one follows it. The
flow builds the layout at the fast grade; sign-off judges it at the base
grade (``signoff/elbaite_rbs.toml``) and at the fast grade
(``signoff/elbaite_rbs_fast.toml``, whose design description gives the
bench, the workload, gate-level simulation, power and drop the fast clocks).

.. list-table::
   :header-rows: 1

   * - Clock
     - Base grade
     - Fast grade
   * - clk_rx
     - 833 ps (1.2 GHz)
     - 769 ps (1.3 GHz)
   * - clk_cfg
     - 1,666 ps
     - 1,538 ps
   * - clk_pcie
     - 1,000 ps
     - 1,000 ps
   * - scan_clk
     - 10 ns
     - 10 ns

Clocks of the base grade
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Relation
   * - clk_rx
     - 833 ps
     - 25 ps
     - 10 ps
     - Reference of clk_cfg
   * - clk_pcie
     - 1000 ps
     - 30 ps
     - 10 ps
     - Asynchronous to all others
   * - clk_cfg
     - 1666 ps
     - 50 ps
     - 10 ps
     - Rising on every second rising edge of clk_rx
   * - scan_clk
     - 10 ns
     - 100 ps
     - 10 ps
     - Asynchronous to the functional clocks

clk_rx is 833 ps rather than 833.3 ps so that it is never slower than 1.2
GHz, and 769 ps rather than 769.2 ps in the fast grade for the same reason.
The constraints time clk_cfg and clk_rx together as related clocks.
Between asynchronous clocks every path is bounded by the shorter period
(Crossings above) without clock latency, and hold is not checked. Cells and nets are derated by
5% early and late, the macros by 10%.

Each domain's clock tree starts at the output of its controller or mux, so the
controllers' own registers stay on the port clocks and are not balanced with
the tree. The tree uses SLVT buffers (BUFx16f at the root, BUFx12f to BUFx4f
below) on M4 to M7. After the tree is built, the roots of clk_cfg and clk_pcie
get delay buffers until their mean arrival at the slow corner matches that of
clk_rx, which keeps clk_cfg edge-aligned with clk_rx at the registers. In shift
the scan branches of the three controllers get delay buffers until they match
the latest of them, to limit hold repair on the paths between domains. Port
registers must stay within 30 ps of their domain's mean arrival, and the
limits of insertion delay and skew are in Budgets below.

Test modes and clock controllers
--------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - clk_rx and clk_pcie domains
     - clk_cfg domain
   * - func
     - 0
     - 0
     - Their port clocks
     - clk_cfg
   * - shift
     - 1
     - 1
     - scan_clk
     - scan_clk
   * - capture
     - 1
     - 0
     - One or two pulses of their port clock
     - scan_clk

Each fast controller has two clock gates whose outputs are merged in an OR2.
The functional gate is held open by test_mode low. The scan gate passes
scan_clk while test_mode and scan_en are both high. In the test modes a flip-
flop on scan_clk samples test_mode with scan_en low, and the first scan_clk
edge that sees scan_en low is the one that the scan gate blocks. That level
crosses into the functional clock through a synchronizer, and a register then
enables the functional gate for one cycle, or two when test_two_pulses is
high, so the first pulse comes three or four functional cycles after that
scan_clk edge, depending on phase. No pulse or low phase may be shorter than
half a period of either clock, which the controller simulation checks. A
controller gives one burst per capture and is armed again after scan_en
rises. The six registers of each controller are the only registers of the
block that are not scan flip-flops.

The clk_cfg domain runs on scan_clk in both test modes through
``rbs_clock_mux``, which gates each clock with the static test_mode. Every
functional clock gate in the logic has scan_en as its test enable.

In the test modes each reset synchronizer passes its pin straight to its
domain, so the tester controls the resets directly. The mode select is an
instantiated AO22, because synthesis had otherwise added a redundant product
through which the raw pin reached every register of the domain in the
functional mode (run record ``logic_signoff``).

Resets
------

Each domain has its own active-low reset, asserted asynchronously into a
two-stage ``rbs_reset_sync`` and released on the second edge of the domain's
clock. Registers take a synchronous reset from the synchronizer output,
because ASAP7's scan flip-flops have no reset pin. Registers that only hold
data, such as entry data and macro outputs, have no reset. The descriptor
cache's per-queue state takes its reset through one more register, to give
the fan-out to 128 queues a whole cycle.

A reset of clk_rx or clk_pcie clears the whole crossing path on both sides
through the link handshake. After a reset of clk_rx, the clk_pcie side
(follower) sees leader_up low through a synchronizer. It finishes the posted
write it has started, issues nothing more, drains its flush and record output
buffers, then clears its side of the staging ring, command queues, FIFOs and
epoch table for eight cycles and lowers follower_up. The clk_rx side (leader)
holds its crossing pointers until it sees follower_up low, clears for eight
cycles and raises leader_up. If it sees follower_up high at any cycle of its
eight-cycle clear, it keeps leader_up low, waits again until it sees
follower_up low and starts the eight cycles afresh: such a follower_up is an
answer to an earlier rising edge that the leader has already withdrawn, which
the follower's synchronizer still showed when its configuration copy was
loaded. The follower comes up on a rising leader_up that follows a low one,
once its configuration copy is loaded, and the leader then raises link_up.
The leader's clear lasts until it sees follower_up high after it has raised
leader_up.

A reset of clk_pcie alone stops the follower and lowers follower_up at once,
but the follower starts its clear only after it has seen leader_up low. The
leader lowers leader_up and link_up together when follower_up falls and
starts its own clear in the next cycle, so the clk_rx side pushes nothing and
ignores the clk_pcie pointers before any of them moves. Until then the clk_rx
side goes on pushing against pointers that hold still.

Every pointer and count that crosses between clk_rx and clk_pcie is cleared
by the link clear of its own side only, never by a reset: the command queue
write and read pointers, the staging ring tail, the epoch and record FIFO
pointers and the two credit counts. A reset of one fast domain alone therefore
moves no pointer that the other side still reads, and both sides hold zero
when the link comes up. A leader that waits 64 cycles without an answer
lowers leader_up and starts over, so a follower reset during the handshake
still gets a fresh rising edge.

.. list-table:: A reset of one domain alone, by unit
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Does
     - Loses
   * - rst_rx_n
     - Clears the ingress, splitter and epoch unit, sweeps the queue-state
       macros over 128 cycles, empties the descriptor slots, reloads the
       clk_rx copy, and drives the link handshake, which lets the clk_pcie
       side finish the write on pw_* and at most two more that it has begun
       to read from staging, and clear (interface specification, Resets).
       Every queue then asks for four descriptors from queue 0.
     - The packet in progress (counted in DROPPED, with no record), the open
       write and residue, every command and line not yet issued, every
       epoch and record not yet released, and every descriptor held
   * - rst_pcie_n
     - Clears the issuer, the orderer with its epoch table and tag state,
       the clk_pcie copy and the pass-through stages, and drives the link
       handshake, in which the clk_rx side drops its packet in progress and
       clears its crossing state.
     - The packet in progress on rx_seg (counted in DROPPED), the up to
       four segments taken in but not yet placed, every write not yet
       issued and every record not yet released. A packet that ended among
       those segments gets no record and no count in DROPPED. Queue state
       and held descriptors are kept, and each queue keeps the offset after
       its last placed segment (interface specification, Resets).
   * - rst_cfg_n
     - Returns the registers to their reset values and clears the counters.
     - Nothing in flight. Both fast domains keep their last loaded copies.

No port accepts a transfer while the logic behind it is in reset. The ready
and valid outputs of each interface are reset registers of the domain that
drives them, each masked with that domain's synchronized reset, so that they
fall at the assertion and not at the next edge. rx_seg_tready rises only when
the clk_rx sweep and copy load are done and the link is up. The exact port behaviour of each reset, and the
rule that the PCIe controller is reset with clk_pcie, are in the interface
specification (Resets).

Event counts keep running through a reset of their own domain, so that a
packet cut by the reset can still be counted, and restart only in a reset of
clk_cfg. A packet whose first segment is accepted at the edge just before a
reset of clk_rx or clk_pcie takes effect has counted in PACKETS, so the
ingress counts it in DROPPED as well.

Timing exceptions
-----------------

Each mode file reads the clocks, the port budgets and the crossings in turn,
so an exception in ``constraints/crossings.sdc`` applies in every mode unless
the table names the modes. Case analysis removes paths in the same way and is
listed with the other exceptions.

Exceptions between asynchronous clocks rest on the crossing structures
(Crossings above), which sign-off's crossing check holds to the list in
``signoff/elbaite_rbs.logic.toml``. Exceptions on pins that the tester drives
rest on the test protocol in the integration guide (Test modes and scan). The
testbench module ``exception_checks`` watches the block's pins beside it in
the sign-off bench and in the test-mode bench, and fails the run with the name of the rule
below that the bench breaks. Each rule is measured at the block's pins.

.. list-table:: Rules on the test pins
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Rule
   * - reset_clear_of_edge
     - In the test modes a reset pin changes at least 2.0 ns before and
       1.0 ns after every scan_clk rising edge that clocks its domain. Shift
       edges clock every domain, and capture edges clock the clk_cfg domain
       alone.
   * - reset_still_in_capture
     - No reset pin changes during a capture, from the first scan_clk edge
       that sees scan_en low up to the first edge that sees it high again.
   * - two_pulses_still_in_capture
     - test_two_pulses does not change during a capture.
   * - scan_in_still_outside_shift
     - scan_in changes only while test_mode and scan_en are both high.
   * - scan_en_clear_of_edge
     - In the test modes scan_en changes at least 5.0 ns after a scan_clk
       rising edge and at least 2.5 ns before the next one, which is its
       input budget.
   * - scan_out_after_capture
     - The first shift edge after a capture comes at least 15.5 ns after the
       capture edge.

The reset margins cover the longest reset bound (1,666 ps) with setup time,
and after the edge the 420 ps insertion delay with hold time. The second
capture pulse comes at most five clk_pcie cycles (5.0 ns) after the capture
edge, and the scan_out bound of 10 ns and 420 ps of tree follow it, so the
first bit of scan_out is valid at the tester's strobe. ``make
exception-checks-test`` breaks each rule in a copy of the benches and fails
unless every run stops on the check of its rule.

.. list-table:: Timing exceptions
   :header-rows: 1
   :widths: 24 22 30 24

   * - Command (file, modes)
     - Covers
     - Reason
     - Proof
   * - ``set_max_delay 833`` from clk_rx to clk_pcie and back (crossings,
       all modes)
     - Gray pointers, the staging ring tail, credits and link levels
       between the fast domains
     - The clocks are asynchronous. One clk_rx period keeps the bits of a
       Gray pointer within one sampling edge of each other.
     - Crossing structures, sign-off crossing check
   * - ``set_false_path -hold`` between clk_rx and clk_pcie (crossings, all
       modes)
     - The same paths
     - There is no phase relation between the clocks, so a hold check has
       no meaning. A bit that settles late is taken one edge later, which
       the synchronizer or the Gray code absorbs.
     - Crossing structures, sign-off crossing check
   * - ``set_max_delay 1000`` from clk_cfg to clk_pcie and back (crossings,
       func)
     - Configuration copies, event counts and status levels of the clk_pcie
       domain
     - The clocks are asynchronous. Held words stay still while their
       request is high, and counts are Gray coded.
     - Crossing structures, sign-off crossing check
   * - ``set_false_path -hold`` between clk_cfg and clk_pcie (crossings,
       func)
     - The same paths
     - As between clk_rx and clk_pcie
     - Crossing structures, sign-off crossing check
   * - ``set_max_delay 833`` from scan_clk to clk_rx and back, and ``1000``
       from scan_clk to clk_pcie and back (crossings, all modes)
     - The capture trigger into each controller's synchronizer. In capture
       also the crossings between the clk_cfg domain and the fast domains.
     - scan_clk is asynchronous to the functional clocks, and the trigger is
       a level that is synchronized before use.
     - Controller simulation, including its mutant without the
       synchronizer, crossing structures
   * - ``set_false_path -hold`` between scan_clk and clk_rx, and between
       scan_clk and clk_pcie (crossings, all modes)
     - The same paths
     - There is no phase relation between the clocks.
     - Controller simulation, crossing structures
   * - ``set_false_path -hold`` between scan_clk and clk_cfg (crossings,
       func)
     - scan_in into the clk_cfg chains and their last flip-flops into
       scan_out
     - In the functional mode the scan flip-flops take their functional
       inputs and scan_out is not read.
     - scan_in_still_outside_shift, case analysis of scan_en
   * - ``set_max_delay`` of 833, 1000 and 1666 from rst_rx_n, rst_pcie_n and
       rst_cfg_n (crossings, all modes)
     - In func the asynchronous clear of the two synchronizer stages. In the
       test modes every register of the domain, through the select cell.
     - A reset is asserted asynchronously and released through two stages.
       In the test modes the pin settles within one period of its domain.
     - Synchronizer structure, sign-off crossing check, reset_clear_of_edge
   * - ``set_max_delay`` of the clk_cfg period from the three resets to the
       ready and valid outputs and rdc_n_data (crossings, shift and
       capture)
     - The reset masks of those outputs, which the pin drives through the
       select cell
     - In the test modes a reset pin changes at least 2.0 ns before a
       scan_clk edge, which covers the longest reset bound. The domain's own
       period would hold a reset to an output port with both port budgets
       inside it (37 ps short at SS in shift).
     - reset_clear_of_edge
   * - ``set_false_path -hold`` from the three resets (crossings, all
       modes)
     - The same paths, with their removal checks
     - In func a release near an edge can only make the first stage
       metastable, and the second stage resolves it. In the test modes the
       tester keeps the pins still near the edges and through a capture.
     - Synchronizer structure, reset_clear_of_edge, reset_still_in_capture
   * - ``set_max_delay 833`` from test_two_pulses (crossings, all modes)
     - The second_pulse register of each controller
     - The register takes the pin once, in the cycle after the synchronized
       trigger arrives, which is at least two functional cycles after the
       capture edge. At other times it takes 0.
     - two_pulses_still_in_capture, controller simulation
   * - ``set_false_path -hold`` from test_two_pulses (crossings, all modes)
     - The same paths
     - The pin is still from the capture edge until the controllers have
       taken it.
     - two_pulses_still_in_capture
   * - ``set_max_delay 10000`` from scan_in (crossings, func and capture)
     - The first flip-flop of each chain
     - Outside shift the scan flip-flops take their functional inputs and
       scan_in is held. For the clk_cfg chains in capture the bound equals
       the scan period.
     - scan_in_still_outside_shift, case analysis of scan_en (func),
       scan_en_clear_of_edge (capture)
   * - ``set_max_delay 10000`` to scan_out (crossings, func and capture)
     - The last flip-flop of each chain
     - scan_out is read only in shift, which starts at least one scan period
       after the last capture pulse has reached the registers.
     - scan_out_after_capture
   * - ``set_case_analysis`` 0 on test_mode and scan_en (func)
     - Every scan multiplexer, clock gate test enable and reset select
     - These are the values that define the functional mode.
     - Integration guide (Test modes and scan), functional runs of the bench
   * - ``set_case_analysis 0`` on the GCLK pins of the three scan gates
       (func) and of the two controllers' scan gates (capture)
     - The scan_clk branches of both controllers and of the clk_cfg mux
     - Their enables are test_mode and scan_en, or test_mode alone, with the
       test enable tied low, so test_mode low holds them shut, and in
       capture scan_en low holds the controllers' gates shut. The timer
       does not look through the gate's latch, so the output is held
       directly.
     - Logic of ``rbs_clock_controller`` and ``rbs_clock_mux``, equivalence
       of the netlist, scan_en_clear_of_edge with scan_en timed in capture
   * - ``set_case_analysis`` 1 on test_mode and scan_en (shift)
     - As in func
     - These are the values that define the shift mode.
     - Integration guide (Test modes and scan), test-mode bench
   * - ``set_case_analysis 0`` on the ENA pins of the functional gates
       (shift)
     - The functional clock branches of both controllers and of the clk_cfg
       mux
     - The controllers arm only after scan_en falls, so their pulse enables
       stay low while shifting, and the mux's enable is test_mode low.
     - Test-mode bench, which checks the pass-through bus at every shift
       edge with the fast clocks running, controller simulation
   * - ``set_case_analysis 0`` on clk_cfg (shift and capture)
     - The clk_cfg port
     - The mux's functional gate is held shut by test_mode, so clk_cfg
       reaches no register even while it runs.
     - Capture run and test-mode bench, in which the AXI4-Lite port stands
       still with clk_cfg running and scan_clk stopped
   * - ``set_false_path`` from the virtual clock ``unsampled`` (shift)
     - Every functional input port apart from the resets and test pins:
       the west, east, south and configuration inputs, whose delays count
       from that clock in this mode alone
     - While shifting every scan flip-flop takes its scan input, so neither
       setup nor hold of a path to its D pin decides anything. Sign-off does
       not accept a port timed for setup with its hold cut, which the first
       form of this exception was. The second form named the 1,306 ports
       and cut the same paths; sign-off's audit of it took 19 minutes of
       CI's early run, against under 3 for the clock.
     - ``make check-inputs``, which fails unless every endpoint of these
       ports is a scan flip-flop's D pin
   * - ``set_case_analysis`` 1 on test_mode (capture)
     - As in func
     - This is the value that defines the test modes. scan_en is timed in
       this mode against its input budget, to every scan multiplexer, clock
       gate test enable, controller scan gate and capture trigger.
     - Integration guide (Test modes and scan), capture run, test-mode bench
   * - ``set_max_delay 10000`` from scan_en to clk_rx and clk_pcie, with
       ``set_false_path -hold`` (capture)
     - The scan multiplexers and clock gate test enables of the fast
       domains
     - The fast pulses start at least three functional cycles after the
       scan_clk edge that first samples scan_en low, so a pin that has
       settled by that edge is settled for the first pulse. The bound is
       that edge. The clocks are asynchronous, so there is no hold check.
     - Controller simulation, scan_en_clear_of_edge

Budgets
-------

Throughput
~~~~~~~~~~

At 400 GbE a 1,500-byte packet and its 20 bytes of preamble and gap take
30.4 ns, which is 36.5 clk_rx cycles and 30.4 clk_pcie cycles. On clk_rx the
packet needs 24 segments and one free cycle after its end, plus a few cycles
for the rewind and install at a buffer end. On clk_pcie it needs at most 25
beats, and markers and flush requests take no beat.

An epoch entry is busy from its opening to its release, about its open time
plus 40 ns of crossings and issue plus the flush round trip. Epochs close
after ``EPOCH_TIME`` clk_rx cycles, 36 at reset, which is 30.0 ns in the base
grade and 27.7 ns in the fast grade, so N entries keep the port at full rate
up to a round trip of (N - 1) x epoch - 40 ns:

.. list-table::
   :header-rows: 1

   * - Entries
     - Base grade (30.0 ns epochs)
     - Fast grade (27.7 ns epochs)
   * - 16
     - 410 ns
     - 375 ns, short of 400 ns
   * - 18 (default)
     - 470 ns
     - 431 ns
   * - 32
     - 890 ns
     - 818 ns
   * - 48
     - 1,370 ns
     - 1,262 ns

The statement of work's rule, that each 16 entries cover 400 ns of flush round
trip at full rate, therefore holds at both grades from 18 entries on, with
``EPOCH_TIME`` at its reset value; the default is 18 since the fast grade
(design review, case S3). The testbench's flush round trip is 400 ns. A chip
with a longer round trip needs a build with more entries, or a part of the
fast grade a shorter round trip per entry.

Latency
~~~~~~~

From a segment's acceptance to the first beat of its write, on an idle
block, the budget is 6 clk_rx cycles of pipeline (5.0 ns), 3 more segments to
fill a 256-byte write (2.5 ns), one descriptor change (2.5 ns), 4 clk_pcie
cycles for the pointer crossing and 3 in the issuer, 17.0 ns in all against
the 18 ns target.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 18 30 28

   * - Budget
     - Target
     - Result
     - Source of the target and run of the result
   * - Receive rate, 1,500-byte packets over 8 GPUs, 400 ns round trip
     - at least 400 Gb/s
     - 497.2 Gb/s in the base grade and 461.7 Gb/s in the fast grade at
       18 entries (431.1 and 428.9 Gb/s at 16); 497.5 and 497.9 Gb/s at
       32 and 48 in the base grade
     - Statement of work (Function), runs ``speed_grade``,
       ``placement_timing`` and ``epoch_entries``
   * - Segment accepted to first write beat
     - at most 18 ns
     - 16.53 ns in the base grade, 16.81 ns in the fast grade
     - Statement of work (Targets), runs ``placement_timing`` and
       ``speed_grade``
   * - Placed cells
     - about 50,000
     - 59,545 placed before the clock tree, 63,486 routed (Size below)
     - Statement of work (introduction), run ``link_handshake``
   * - Starting utilization
     - 52%
     - 51.9% of the synthesized netlist, 57.7% placed
     - Statement of work (Targets), run ``reset_repairs``
   * - Outline
     - 1.6:1, long side east-west
     - 1.598:1, die 231.500 x 144.830 um, core 229.500 x 142.83 um
     - Statement of work (Targets), run ``link_handshake``
   * - SLVT share of cells
     - at most 28%
     - 7.4% placed (at 32 entries)
     - Statement of work (Targets), run ``first_placement``
   * - Setup slack at placement, ideal clocks
     - 5% of the period kept for tree and routing (42 ps, 50 ps)
     - +64.9 ps clk_rx, +93.3 ps clk_pcie
     - This document, run ``placement_timing``
   * - Setup and hold, all modes, SS and FF, routed
     - no negative slack
     - setup +88.9 ps in the base grade and +24.9 ps in the fast grade
       (func and capture, SS), hold +2.4 ps (FF, every mode)
     - Statement of work (Targets), run ``release`` (Release 1.4)
   * - Insertion delay and skew per domain
     - at most 420 ps and 80 ps
     - 283 ps and 45 ps on clk_rx at SS, the largest of the three domains
     - Statement of work (Targets), run ``release`` (Release 1.4)
   * - Static IR drop per rail
     - at most 2.5%
     - 1.14% on the base grade's workload, 1.16% on the fast grade's
       (worst rail)
     - Statement of work (Targets), run ``release`` (Release 1.4)
   * - Beats per 1,500-byte packet
     - at most 25
     - checked in every workload run
     - This document

The limits that sign-off applies stand in ``signoff/elbaite_rbs.limits.toml``,
and the two bench figures are goals in ``signoff/elbaite_rbs.toml`` and, at
the fast grade's clocks, in ``signoff/elbaite_rbs_fast.toml``. The first
placement at the plan's 32 entries held 57,463 cells, which is why the
default was 16 (run record ``epoch_entries``) until the fast grade needed 18
(run record ``speed_grade``).

Size
~~~~

The synthesized netlist holds 52,632 cells at 18 epoch entries, tie cells
included. The layout adds 10,854 more, 21% of the netlist. Measured by
stage and cause with ``make cell-classes`` on the build of a738898 (run
record ``link_handshake``):

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Class
     - Cells
     - Cause
   * - Buffering of timing-driven placement
     - 4,518
     - Setup at the fast grade's 1.3 GHz and at 1.0 GHz on high-fanout nets
   * - Port buffers
     - 2,768
     - One BUFx3_ASAP7_75t_R behind every data input that the block reads
       and ahead of every output; 87 of them placed after the port-buffer
       step, for ports whose net already ended at a buffer
   * - Tie cells
     - 72
     - Constant macro pins (write masks and unused data bits), shared by
       up to 16 neighbouring pins within 25 um (run record ``tie_cells``)
   * - Clock trees
     - 994
     - Tree buffers (982), balance delays (9) and clock port buffers (3)
   * - Scan link buffers
     - 344
     - Links over 10 um after the chains are ordered by clock leaf (run
       record ``scan_order``)
   * - Hold repair
     - 2,739
     - Delay cells for endpoints under the margin (5 ps before routing,
       8 ps in the ECO, 2 ps at macro inputs in both); no padding of
       endpoints that meet it. 2,732 of them are in the routed layout
       (``make hold-classes``)
   * - Setup restructuring and slew repair
     - 308
     - Gates rebuilt by setup repair, slew buffers, buffers on long nets
       of the test ports' cone
   * - Removed by stitch, placement, restitch and repair
     - -889
     - Buffers and gates that later steps made redundant
   * - Routed, besides fill, taps and macros
     - 63,486
     - 52,632 synthesized and 10,854 added

Floorplan
---------

The floorplan follows the data flow from west to east: the segment and
descriptor ports and the clk_rx logic in the west, the staging buffer and
command queues in the middle, the issuer, orderer and record banks in the
east. It is written in ``flow/floorplan.tcl`` with the sizes of
``flow/settings.tcl``, and finds every macro by master and name.

Outline
~~~~~~~

The core is sized so that the synthesized cells and macros fill 52% of it,
the statement of work's starting utilization, and the die, not the core,
takes the ratio of 1.6:1, with a core margin of about 1 um on every side.
With h the die height and m the margin, (1.6 h - 2 m)(h - 2 m) is the core
area. The die's lower left corner is the origin, and the core starts on the
first site and row at or beyond 1 um (1.026, 1.08 um), so the margins to the
east and north come out slightly under it. Rows use the asap7sc7p5t site
(0.054 x 0.270 um).

The specification's limits also hold the die to at most 33,800 um2. With a
2 um margin, the netlist at 18 epoch entries needs a die of about 34,200 um2
at 52%, so the margin is 1 um. The synthesized cells and macros (17,026 um2) then fill
51.9% of a core of 4,250 sites by 529 rows, in a die of 231.500 by 144.830 um
(33,528 um2) (run record ``link_handshake``).

Macro placement
~~~~~~~~~~~~~~~

Every macro is placed R0 with its pins to the west, where the logic that
drives it lies, and with a channel in front of its pins.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Placement
   * - West columns
     - 18 um of ingress logic from the core's west edge, then two columns
       11 um apart. Descriptor cache bank 0 stands against the south band with
       queue state ``u_high`` above it against the north band, and queue
       state ``u_low`` against the south band with descriptor cache bank 1
       above it. A
       column (84.0 + 2 + 33.6 um) must fit between the edge bands.
   * - Staging buffer
     - Two rows of four, lanes 0 to 3 south of the middle and 4 to 7 north
       of it, rows 12 um apart, 5 um before each column.
   * - Command queues
     - Two rows of four as the staging buffer, queues 0 to 3 south and 4 to
       7 north, 8 um east of the staging block.
   * - Staging and command queues together
     - Centred between the west columns and the record banks. The space left
       on each side, for the splitter to the west and the orderer to the east,
       must be at least 12 um, and is about 14.6 um for the core width of
       the first placement.
   * - Record banks
     - Stacked 2 um apart about the middle of the core, 16 um from its east
       edge, facing the orderer.

The floorplan stops with an error when a column does not fit between the bands
or the splitter and orderer spaces fall under 12 um.

Bands and keep-outs
~~~~~~~~~~~~~~~~~~~

* Edge bands of 8 um along the south and north edges hold no macro. In the
  90 um of the pass-through window, each band is a region that holds the 576
  registers of one pass-through stage, under its pins.
* Every macro has a halo of 2 um, free of cells and cut out of the rows and
  the core grid.
* After the clock tree, M5 is kept out of a strip 0.08 um around each macro's
  pin edge, so the router reaches the pins on M4 alone. Vias onto the pins had
  needed M4 beyond them, next to the macros' own supply shapes.
* Signals route on M2 to M7, with pin access on M1, and clocks on M4 to M7.
  Over the macros, which block M1 to M4, buses cross on M6 east to west and on
  M5 or M7 north to south.

Pins
~~~~

Pins stand at least three tracks apart, and 8 um from every corner. The
pass-through pins sit in a window of 90 um centred over the staging and
command-queue blocks, bit for bit at the same x on the south and north edges,
even bits on M5 and odd bits on M7. The other north pins keep out of the
window. Scan ports go beside the window on the side where their chain lies
after the first placement.

.. list-table::
   :header-rows: 1
   :widths: 12 38 12 10 28

   * - Edge
     - Ports
     - Layers
     - Pins
     - Capacity at one pin per three tracks
   * - West
     - rx_seg_*, rx_dreq_*, rx_desc_*
     - M4, M6
     - 750
     - 901 on M4, 676 on M6
   * - East
     - pw_*, fl_*, cr_*
     - M4, M6
     - 809
     - 901 on M4, 676 on M6
   * - South
     - rdc_s_data
     - M5, M7
     - 576
     - window of 90 um, 288 a layer
   * - North, window
     - rdc_n_data
     - M5, M7
     - 576
     - window of 90 um, 288 a layer
   * - North, west of window
     - csr_*, clk_cfg, rst_cfg_n, clk_rx, rst_rx_n, western scan ports
     - M5, M7
     - 156 with the east part
     - 869 on M5, 652 on M7 for both parts
   * - North, east of window
     - clk_pcie, rst_pcie_n, scan_clk, scan_en, test_mode, test_two_pulses,
       eastern scan ports
     - M5, M7
     -
     -

The capacities are for the die of the first placement (233.2 x 145.8 um)
less the corner spacing and, on the north edge, the window. In the window a
layer holds one pin every 0.31 um, which is 6.5 tracks of M5 and 4.9 of M7.
The pass-through wires run straight north on M5 and M7 and cross the three
512-bit buses (ingress to splitter, splitter to staging, staging to issuer),
which run east to west on M4 and M6.

Power grid
----------

The grid is built by ``flow/grid.tcl`` from the strap table of
``flow/settings.tcl``. Tap cells stand every 25 um in rows cut around the
macro halos.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Spacing
     - Pitch
     - Offset
   * - M1, M2
     - Rails along the rows
     - 0.018 um
     -
     - row
     -
   * - M5
     - Straps over the core and the macros
     - 0.12 um
     - 0.072 um
     - 2.7 um
     - 0.3 um
   * - M6
     - Straps over the core and the macros
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - 0.513 um
   * - M7
     - Straps over the core
     - 0.544 um
     - 0.4 um
     - 10 um
     - 5 um
   * - M7
     - Straps over each macro and its halo
     - 0.544 um
     - 0.4 um
     - 4.0 um
     - 0.5 um
   * - M8
     - Mesh
     - 2.0 um
     - 1.0 um
     - 6 um
     - 2 um
   * - M9
     - Mesh and block supply pins
     - 2.0 um
     - 1.0 um
     - 6 um
     - 2 um

The core grid connects M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and
M8 to M9. Its M5 and M6 straps run on over the macros and meet their M4
supply pins. The macro grid adds M7 straps over each macro, joined to M6 and
M8. Cut pitches are widened on V6 to V8 to keep the via spacing rules. 2.0 um
is the widest wire that the kit allows on M8 and M9, and 1.0 um the spacing
that it asks between wires of the die's length. VDD and VSS leave the block
as its M9 straps.

The macros draw 82 mW for the drop analysis (3 mW for each single-port macro,
4 mW for each two-clock one, from the limits of the specification), and the
workload of the testbench brings the block to 245 mW at the typical corner
(sign-off run 1 of run record ``first_signoff``), about 7 W/mm2 over the die.
Sixteen of the two-clock macros stand together in the middle, as the data
flow asks, so 64 mW is drawn over about 105 by 80 um.

The supply model of the drop check is a bump array above the block: one bump
of each net every 40 um in both directions, VSS half a pitch off VDD, each
bump a 16 um pad that feeds the M9 straps of its net under it at points 2 um
apart (``flow/power_sources.tcl``, ``signoff/elbaite_rbs.power.toml``). On this
die that is 24 bumps for VDD and 15 for VSS. The first grid, with 1.6 um M8
and M9 straps 20 um apart, no M7 in the core and one point per bump, dropped
14.9% on VDD (run record ``first_signoff``). The figures of the present grid
are in run record ``signoff_grid``.

Scan
----

Synthesis maps to plain flip-flops. After the power grid, ``flow/scan.tcl``
replaces every DFFHQN behind a clock controller by the SDFH of the same drive
and threshold voltage, under the same name so that equivalence still pairs
them, and ties its scan enable to scan_en. The controllers' own registers are
clocked from the ports and stay plain.

After a first global placement, ``flow/stitch.tcl`` builds 20 chains. Each
domain gets one chain, and every further scan port goes to the domain whose
chains are then longest. A domain is cut from west to east into slices of
equal count, and each slice is walked up and down in columns 5 um wide. No
chain ends on a synchronizer's first stage. Chains are numbered by their mean
x from west to east, and each chain's scan ports are placed on the north edge
on its side of the window. The stitch stops when a chain would exceed 800
flip-flops. Each build writes its chains, domains and lengths to
``build/elbaite_rbs/reports/chains.txt``. At the commit of run record
``epoch_entries`` the longest chain held 719 flip-flops.

In shift the trees of all three domains run on scan_clk, and a link between
flip-flops of two clock leaves (the nets of the last tree buffers) can miss
hold by the skew between those leaves. The hold repair then puts a delay cell
in front of the scan input. Once the trees are built, ``flow/restitch.tcl``
therefore orders each domain's chains again by clock leaf. The leaves follow
their tree depth first, each subtree entered at the child nearest to where
the last one ended, so that most neighbouring leaves share a buffer close to
them. Runs of up to four leaves are then moved where they shorten the links
or lower the hold skew between neighbours, each ps of skew over 6 ps counting
as 10 um of wire. The hold skew of a link is the late clock arrival at the
capturing leaf less the early arrival at the launching leaf, less the
pessimism of the clock path that both share, in the shift mode at the fast
corner. Within a leaf the flip-flops run from the one nearest the previous
leaf to the one nearest the next. The order is cut into as many chains of
equal length as the domain had, and the chains keep their scan ports and
their west-to-east order within the domain. No chain ends on a
synchronizer's first stage. A link longer than 10 um, and the way from each
chain's last flip-flop to its scan_out buffer, gets a buffer beside the
launching flip-flop, so that the flip-flop's functional net carries no long
scan wire. The stage writes the chains to the same report, with the links
between leaves, their length and the scan inputs under the hold margin before
and after (run record ``scan_order``).

Every chain lies within one clock tree, so no chain needs a lockup latch, and
the flow inserts none. A link runs from the inverted output (QN) of one
flip-flop to the scan input of the next, so a bit is inverted at every
flip-flop it passes.

Model check
-----------

The ordering of writes, flush reads and record release is model-checked in
Murphi, with one model of the messages and one of the queue-state pipeline.
What the models cover, what they leave out and what they found are in the
section Ordering model check of :doc:`model_check`. ``make model`` runs them
outside CI, and each counterexample is a case of the testbench.

RTL freeze
----------

The RTL is frozen at commit d9cf19d, the commit of the last change that a
run called for (a packet cut at the edge before a reset was missing from
DROPPED). The layouts of run records ``first_signoff`` and ``signoff_grid``
are built from it. From this commit on, an RTL change needs a reason from a
report, a review or a failing test, and is recorded with that reason.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 70ccd9d
     - An epoch entry keeps its generation while a tag of the other one is
       out.
     - A failing test: after a reset of clk_rx with EPOCH_TIME at 3, a
       record carried flush_error with no read failed (run record
       ``mutant_survivors``, found by a probe).
   * - 4647f50
     - One generation per entry and GPU, which changes while the pair is
       idle, its own tag is busy and the other's is free.
     - Failing tests: after a reset of clk_rx a marker failed at once with
       only one generation of its tag out (the ordering model's check
       BOTH_GENERATIONS and three cases of ``make bench-flush-tags``).
   * - d488533
     - Each memory wrapper gates its macro's clock pins with the access
       enable of the port; the queue-state read port keeps its clock.
     - Sign-off's power report of 5721cab on the workload: of 242.5 mW,
       123.8 mW was the macros' clock power, which their Liberty charges on
       every clock edge, while the command queues, records and descriptor
       banks are written on 2 to 6% of the cycles (run record
       ``power_area``).
   * - 6c24dc7
     - Default ``EPOCH_ENTRIES`` 16 to 18 (a parameter within the legal 16 to
       48; no cycle of the interface changes).
     - Design review, case S3: at the fast grade's 27.7 ns epochs, 16 entries
       cover 375 ns of the 400 ns flush round trip (Throughput above; run
       record ``speed_grade``).
   * - 08d4c83
     - A marker in the write issuer's store stays due, once it has become
       due, until its entry takes the next marker.
     - A failing test: with fl_req_ready low for 250 ns, the 4-bit count of
       writes done wrapped past stored markers, which were then never due,
       and the block stopped for good (bench run ``flush_stall``).
   * - 915a9a6
     - A register write only marks its copy dirty, and the update handshake
       starts from that flag in the next clk_cfg cycle. The published values
       follow the registers while no request is up.
     - A failing test: after a reset of clk_cfg alone, CTRL = 1 written again
       during a 9,600-byte packet first published the reset value of CTRL,
       and the next two packets were cut at 256 bytes (bench run
       ``reset_cfg_copy``). FLUSH_TIMEOUT had the same fault (unit bench
       of the configuration).
   * - 8633dbc
     - The command queue read pointers, the staging tail and the released
       record and epoch counts are cleared by the link clear only. A reset
       of the follower leaves link_clear low, and its drain starts the clear
       once leader_up has been seen low.
     - A failing test: at a reset of clk_pcie alone these pointers jumped to
       zero while clk_rx still decoded them and pushed, which can make a
       command queue look full as it is pushed (push_only_with_room fired in
       random traffic with repeated resets of clk_pcie). The crossing reset
       unit bench fails on the previous RTL.
   * - 88ca0fb
     - The ready and valid outputs and rdc_n_data are masked with their
       domain's synchronized reset. The north pass-through stage has no
       reset of its own and is masked instead, which trades its 576 reset
       gates for 576 mask gates.
     - A failing test: a reset falling a quarter period after an edge left
       every ready and valid output high until the next edge, so a port
       accepted a transfer in reset and a CSR write was taken with no
       response (bench case ``reset_edge``).
   * - 7391480
     - The link leader returns from its clear to wait for follower_up low
       whenever it sees follower_up high during the clear, and then clears
       for eight cycles afresh.
     - A failing test: after resets of clk_pcie and clk_cfg together, the
       clk_pcie copy was loaded just as a leader time-out withdrew
       leader_up, the follower came up on its synchronizer's stale level,
       and the leader took that as the answer to its next rising edge, so
       rx_seg_tready rose and a packet begun after it was cut
       (raise_after_clear fired). The link unit bench, with ready raised
       just after a leader time-out, fails on the previous RTL.

Verification
------------

The testbench ``tb/elbaite_rbs_tb.sv`` is self-checking at the top level and
written from the interface specification. A transaction model
(``model/rbs_model_pkg.sv``) predicts every byte, write and record, and a
PCIe model checks the flush ordering rule at every flush request. The runs
below make up the sign-off bench (``make bench``), which takes about 15 s
(run record ``mutant_survivors``).

At a reset of clk_pcie alone, the model leaves out the queue of the packet
that the reset cuts and every queue that took a segment in the last 50 ns.
Segments taken earlier can still wait in the ingress while clk_rx is stalled,
and the interface specification allows any number of the last four to be
lost before they are placed. The model therefore notes the placement steps
of the last four segments taken before rst_pcie_n falls and of those taken
after, one step per segment and one more after each buffer end. A step whose
packet has a released record or a written byte from that step on counts as
placed. Each other queue with steps there may resume from its state before
any of its open steps. The next packet of such a queue is placed for each of
these states, and its first write, or its record, selects one of them. The
queue then follows that state, and every queue must agree with a single cut
point in the steps, since segments are placed in order. A further packet of
the queue waits until the choice is made, and a queue still undecided at the
next reset of clk_pcie is left out from then on.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Case
   * - workload
     - 1,500-byte packets back to back at random offsets over 128 queues and
       8 GPUs at both payload limits, 400 ns flush round trip. Prints
       ``FIGURE rx_gbps`` (line rate, the lower of the two settings, at
       least 400) and fails on more than 25 beats per packet.
   * - latency
     - Aligned and unaligned starts and a buffer end into another GPU on an
       idle block. Prints ``FIGURE first_beat_ns`` (at most 18).
   * - reset_rx, reset_pcie
     - Each fast reset alone in mid-traffic with epochs outstanding and a
       write stalled on pw_ready, every later byte and record checked, an
       access in the first cycle after the reset.
   * - reset_cfg
     - rst_cfg_n alone in mid-packet at the 128-byte limit, a limit written
       in mid-packet, rst_rx_n alone with the limit, register map.
   * - reset_edge
     - Each reset falling a quarter period after an edge, four times per
       domain, while every port offers a transfer. No ready or valid output
       may be high while the reset pin is low, rdc_n_data must be zero, and
       a CSR write offered across the reset must be answered.
   * - starvation
     - Descriptor starvation and truncation, refill order after a reset,
       descriptors that no request asked for.
   * - paused_gpu
     - One GPU paused for 2 us under full traffic, and short packets to a
       paused GPU, with the bytes around every write boundary checked.
   * - flush
     - Returns in random order, lost and failed reads, a late completion after
       its entry is reused, a tag wanted again while still busy, a spanning
       packet whose first epoch fails, FLUSH_TIMEOUT lowered behind a lost
       read, unexpected completions.
   * - flush_stall
     - Packets of 1 to 64 bytes to random queues back to back, buffers of
       4 KB on GPUs 0 to 2, 400 ns flush round trip, and fl_req_ready held low
       for 250 ns after 1 us. Every write and record must leave within 10 us.
       It runs in ``make bench`` only, because sign-off's bench takes twelve
       runs at most.
   * - buffer_end
     - A 16 KB buffer filled to its end, back-to-back segments across buffer
       ends into other GPUs, pages at both limits, short tails in each
       ingress entry, epoch times of 0 to 8 cycles.
   * - random (seeds 1, 2)
     - Random traffic, round trips and stalls.
   * - capture
     - The capture mode after traffic with scan_en low, in which one
       two-pulse capture resets the clk_rx side and moves the pass-through
       bus, and the AXI4-Lite port works on scan_clk.

Further benches run outside the sign-off bench:

* ``make bench`` also runs ``reset_cfg_copy``, which sign-off leaves out
  because its bench takes twelve runs at most. rst_cfg_n is asserted alone
  during a 9,600-byte packet at the 128-byte limit, and CTRL = 1 is written in
  the first cycle after it, four times. Every write of the packets of 200 to
  600 bytes that follow must stay within a 128-byte block.
* ``make bench-epochs`` runs the workload at 32 and 48 entries, and ``make
  bench-xcheck`` a short four-state run in which no control output may be
  unknown once reset has acted.
* ``make bench-test-mode`` shifts and captures with the fast clocks running and
  counts every pulse. Sign-off takes it for coverage and mutants.
* ``scripts/controller_sim.sh`` simulates the clock controller through one- and
  two-pulse captures and fails on a planted fault with ``--mutant``.
* ``scripts/units_sim.sh`` (link reset, configuration, crossing resets),
  ``scripts/rx_units_sim.sh`` (clk_rx units) and ``scripts/pcie_units.sh``
  (clk_pcie units, the orderer at 16 and 48 entries) run the unit benches in
  ``tests/units/``. The crossing reset bench runs the link with eight command
  queues, the staging ring, the epoch and record FIFOs and the orderer under
  random traffic, and resets clk_pcie alone 24 times and clk_rx 6 times at
  random points. It fails when a crossing Gray pointer takes more than one
  step in a cycle while the link of the side that reads it is up, when a
  pointer is not zero as the link comes up, or when an assertion of the
  design fires.
* ``scripts/memory_gates_sim.sh`` drives every memory wrapper with random
  accesses and counts the rising edges at each macro clock pin: with
  test_enable low only the edges whose port enable is high may pass, with it
  high every edge, and the ungated queue-state read clock sees every edge;
  each read is compared with a reference memory. With ``--mutant`` it runs
  on a command queue wrapper whose read gate has its enable held at 1 (the
  survivor of sign-off's mutant draw that only power shows) and must fail.

The project's own checks cover the targets that sign-off does not measure.
Each is seen to fail on a planted fault (``make checks-test``,
``make check-floorplan-test``, ``make views-check-test``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it holds
   * - ``make check-floorplan``
     - On the placed design, outline 1.6:1 within 1%, synthesized utilization
       52% within 0.5 points and placed utilization under 75%, macros fixed,
       out of the bands, facing their logic with free channels and halos,
       the pass-through registers in their bands, every pin on its edge and
       layer within capacity, the pass-through pins paired, chains whole,
       within one tree and within 800 flip-flops, SLVT at most 28%, signals
       no higher than M7.
   * - ``make check-chains``
     - The chain rules of the floorplan check on the final layout: every
       chain whole, within one tree and within 800 flip-flops, none ending
       on a synchronizer's first stage, every scan flip-flop in one chain.
       It also counts the links between clock leaves and the delay cells in
       front of scan inputs.
   * - ``make check-scan``
     - Shifts a pattern through every chain of the netlist in the
       four-state simulator.
   * - ``make check-clocks``
     - Insertion delay, skew and port-register offset per domain at the slow,
       typical and fast corners.
   * - ``make check-layout``
     - Outline, starting utilization and SLVT share on the final layout.
   * - ``make check-ports``
     - Each data port that the block reads or drives meets a
       BUFx3_ASAP7_75t_R of its own: an input's net reaches that buffer's
       A pin alone, an output's net is driven by its Y pin alone, and the
       pin stands within 15 um of the port's pin. Inputs that the block
       does not read are counted. On the placed design in CI, and on the
       final layout.
   * - ``make check-xcheck``
     - No control output of the final netlist unknown once reset has acted,
       in the four-state simulator.
   * - ``make check-inputs``
     - In the shift mode every functional input ends at a scan flip-flop's
       D pin, which the shift mode's false path on those inputs rests on.
   * - ``make abstract-check``
     - The timing models against the flat block at both corners, port by
       port, within 2 ps (16 ps on the scan ports); ``make
       abstract-check-test`` fails it on a scaled arc.
   * - ``make views``
     - Every hand-off view read back, and the LEF's SIZE and ORIGIN equal to
       the final DEF's die to the database unit; ``make views-check-test``
       fails it on a copy of the DEF with the die moved.
   * - ``make equiv``
     - The placed netlist equal to the RTL with scan_en low.

Sign-off is the ``signoff`` command on ``signoff/elbaite_rbs.toml``, in the
three modes at the slow and fast corners. CI runs the lock, design, bench and
mutant checks, the controller and unit benches, the flow through placement
with the floorplan check and equivalence, and the early sign-off on the placed
DEF. ``make signoff`` rebuilds the layout to GDS and runs the whole sign-off
and the project's checks, outside CI.

``make checks`` runs every check of the table on the final layout but the
floorplan check (which runs on the placed design in CI), equivalence (in
CI and in sign-off) and the views check (which ``make views`` runs), and
ends with the abstract check, its fault test and the views check's fault
test. The results of each sign-off run are in its run record
(the README's targets table names them).

Departures from the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Architecture plan
     - As built
   * - EPOCH_ENTRIES default
     - 32
     - 18: 16 came nearest 50,000 placed cells (run record
       ``epoch_entries``), and 18 keep the 400 ns cover at the fast grade
       (run record ``speed_grade``)
   * - Buffer end and page cut
     - 15-bit end compare and a page-end compare
     - Carry of the low offset bits in the last block, no page compare since
       writes end at payload multiples
   * - Offset stage stall
     - Stall of the segment path
     - Rewind to the issue point and replay, with reserves of seven command
       entries and five staging lines
   * - rx_seg_tlen
     - Length of the packet with its start
     - Not read. The block counts the bytes it writes.
   * - Line release
     - When the write ends
     - When the write's last line has been read from staging
   * - Flush timer
     - One timer per entry
     - One count with a monotone deadline per entry
   * - Busy flush tags
     - Not planned
     - Generation bit, busy tags until completion, and a marker that fails
       at once on a busy tag
   * - Two-clock macros
     - Spread across the width
     - Sixteen together in the middle, as the data flow places them
   * - Macro clocks
     - Clocked slightly early to save hold buffers
     - Balanced with the registers
   * - Scan chains
     - About 800 flip-flops, lockup latches on links between domains
     - 20 chains of at most 800, none crossing a domain, no lockup latch
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC
     - All six, from ``make views``; the Liberty models and SPEF are of the
       slow and fast corners
