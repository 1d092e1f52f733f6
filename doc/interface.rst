Interface specification
=======================

``elbaite_rbs`` is the receive buffer selector of one 400 GbE port. It takes
segments of received packets on the clk_rx side, writes each byte into a buffer
that software posted in the memory of one of eight GPUs, and issues those
writes as posted PCIe writes on the clk_pcie side. A completion record of each
packet is released only after a zero-length flush read has returned from every
GPU that the packet's epoch wrote to. This document gives every port and
register and the outcome wherever two requests can meet on one resource. It is
written to be verified from. The design behind it is in the design
specification.

All valid/ready ports follow the AXI4-Stream handshake: a transfer happens in a
cycle in which valid and ready are both high at the rising edge, valid does not
depend on ready, and payload and valid are held until the transfer. Every input
is captured by a register before any logic, and every output comes from a
register. The ready and valid outputs and rdc_n_data then pass through an AND
with their domain's synchronized reset, so they fall at the assertion of the
reset and not at the next clock edge.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk_rx
     - in
     - 1
     - Receive clock, 833 ps (1.2 GHz), from the NIC clock unit.
   * - clk_pcie
     - in
     - 1
     - PCIe clock, 1000 ps, asynchronous to clk_rx.
   * - clk_cfg
     - in
     - 1
     - Configuration clock, 1666 ps, exactly two clk_rx periods with its
       rising edges on clk_rx rising edges.
   * - scan_clk
     - in
     - 1
     - Scan clock, 10 ns, for shift and slow capture.
   * - rst_rx_n
     - in
     - 1
     - Reset of the clk_rx domain, active low, asserted asynchronously.
   * - rst_pcie_n
     - in
     - 1
     - Reset of the clk_pcie domain, active low, asserted asynchronously.
   * - rst_cfg_n
     - in
     - 1
     - Reset of the clk_cfg domain, active low, asserted asynchronously.
   * - test_mode
     - in
     - 1
     - Static. Low in the func mode, high in shift and capture.
   * - scan_en
     - in
     - 1
     - High in shift, low in capture and in the func mode. While it is high,
       every clock gate of the logic is open and the scan flip-flops take
       their scan input, whatever test_mode is.
   * - test_two_pulses
     - in
     - 1
     - Static pulse-count select of the clock controllers in capture: low
       gives one functional-rate pulse, high gives two.
   * - scan_in
     - in
     - 20
     - Scan chain inputs, one per chain.
   * - scan_out
     - out
     - 20
     - Scan chain outputs.

Segment input (west, clk_rx)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - rx_seg_tvalid
     - in
     - 1
     - Segment valid.
   * - rx_seg_tready
     - out
     - 1
     - Segment ready, a register output.
   * - rx_seg_tdata
     - in
     - 512
     - Segment bytes, byte k on bits 8k+7 to 8k.
   * - rx_seg_tkeep
     - in
     - 64
     - Byte valid. Valid bytes are contiguous from byte 0, and only the last
       segment of a packet may have fewer than 64.
   * - rx_seg_tqueue
     - in
     - 7
     - Receive queue of the packet. Constant within a packet.
   * - rx_seg_tsop
     - in
     - 1
     - First segment of a packet.
   * - rx_seg_teop
     - in
     - 1
     - Last segment of a packet.
   * - rx_seg_tlen
     - in
     - 14
     - Packet length in bytes, valid with rx_seg_tsop, 1 to 9,600.

Packets do not interleave: after a segment with rx_seg_tsop, every segment up
to and including the one with rx_seg_teop belongs to the same packet. A segment
may carry both marks.

Descriptor refill (west, clk_rx)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - rx_dreq_valid
     - out
     - 1
     - Refill request valid.
   * - rx_dreq_ready
     - in
     - 1
     - Refill request ready.
   * - rx_dreq_queue
     - out
     - 7
     - Queue that asks for descriptors.
   * - rx_dreq_count
     - out
     - 3
     - Number of descriptors asked for, 1 to 4.
   * - rx_desc_tvalid
     - in
     - 1
     - Descriptor valid.
   * - rx_desc_tready
     - out
     - 1
     - Descriptor ready, a register output.
   * - rx_desc_tqueue
     - in
     - 7
     - Queue of the descriptor.
   * - rx_desc_tdata
     - in
     - 128
     - Descriptor, in the format below.

.. list-table:: Descriptor format
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:0
     - address
     - Buffer address in the GPU's window, 64-byte aligned (bits 5:0 are
       ignored).
   * - 62:48
     - length
     - Buffer length in bytes, a multiple of 64 from 64 to 16,384 (bits
       53:48 are ignored).
   * - 65:63
     - gpu
     - Destination GPU, 0 to 7.
   * - 81:66
     - buffer_id
     - Software's tag of the buffer, returned in completion records.
   * - 127:82
     - reserved
     - Ignored.

The block keeps up to four descriptors for each queue. A queue asks for
descriptors with one request for all its slots that are neither filled nor
already asked for, so the number of descriptors outstanding for a queue is
never more than four minus those it holds. The requester answers every
requested descriptor with exactly one descriptor on rx_desc, in any order
across queues and at any later time. A descriptor for a queue that has no
request outstanding is a protocol error of the requester, and is dropped.
rx_desc_tready is high whenever the clk_rx domain is out of reset and its
initial sweep is done, except for single cycles of a bank conflict (Where
requests meet). After a reset of clk_rx, every queue asks for four
descriptors, queue 0 first.

Posted writes (east, clk_pcie)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - pw_valid
     - out
     - 1
     - Beat valid.
   * - pw_ready
     - in
     - 1
     - Beat ready.
   * - pw_sop
     - out
     - 1
     - First beat of a write; pw_hdr is valid.
   * - pw_eop
     - out
     - 1
     - Last beat of a write.
   * - pw_hdr
     - out
     - 128
     - Write header, in the format below.
   * - pw_data
     - out
     - 512
     - Data, aligned to the address modulo 64: byte k of the beat goes to
       address (beat address & ~63) + k.
   * - pw_be
     - out
     - 64
     - Byte enables. Contiguous within a write.
   * - pw_gpu_ready
     - in
     - 8
     - One bit per GPU. A low bit holds back writes to that GPU that have not
       started; a write that has started always completes.

.. list-table:: Write header format
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:0
     - address
     - Byte address of the first byte.
   * - 56:48
     - length
     - Byte count, 1 to 256.
   * - 59:57
     - gpu
     - Destination GPU.
   * - 66:60
     - queue
     - Receive queue that the data belongs to.
   * - 67
     - last
     - The write holds the last byte of its packet.
   * - 127:68
     - reserved
     - Zero.

Flush reads and completions (east, clk_pcie)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - fl_req_valid
     - out
     - 1
     - Flush read request valid.
   * - fl_req_ready
     - in
     - 1
     - Flush read request ready.
   * - fl_req_gpu
     - out
     - 3
     - GPU to send the zero-length read to.
   * - fl_req_tag
     - out
     - 10
     - Tag, returned with the completion.
   * - fl_cpl_valid
     - in
     - 1
     - Flush completion. Accepted in every cycle; there is no ready.
   * - fl_cpl_tag
     - in
     - 10
     - Tag of the completed read.
   * - fl_cpl_err
     - in
     - 1
     - The read completed with an error (completer abort, unsupported
       request or poisoned completion).

The PCIe controller chooses the address of each zero-length read from the GPU
number. Flush ordering rule: a flush request of an epoch for a GPU is never
raised before the pw_eop beat has been transferred for every write to that
GPU of the packets whose records that epoch or an older one holds. The
controller must keep posted writes and the following read to the same GPU in
order, as PCIe does.

Completion records (east, clk_pcie)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - cr_valid
     - out
     - 1
     - Record valid.
   * - cr_ready
     - in
     - 1
     - Record ready.
   * - cr_data
     - out
     - 64
     - Completion record, in the format below.

.. list-table:: Completion record format
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 6:0
     - queue
     - Receive queue.
   * - 20:7
     - length
     - Bytes written for the packet (less than the packet length when
       truncated).
   * - 34:21
     - offset
     - Offset of the packet's first byte in its first buffer, 0 when no
       byte was written.
   * - 50:35
     - buffer_id
     - buffer_id of the packet's first buffer, 0 when no byte was written.
   * - 51
     - truncated
     - The packet ran out of descriptors; the rest was discarded.
   * - 52
     - flush_error
     - A flush read that covers some of the packet's data failed or timed
       out. The data may not be visible.
   * - 53
     - next_buffer
     - The packet continued into one or more further buffers of its queue.
   * - 63:54
     - sequence
     - Packet sequence number, modulo 1,024, counted from 0 after a reset
       of clk_rx over the packets whose last segment the block takes in. A
       packet cut by a reset takes no number, and a packet whose record a
       reset lost keeps its own.

Records are released in the order in which their packets ended on rx_seg.
Since packets of one queue end in order, each queue's records are in order.

Read-completion pass-through (south to north, clk_pcie)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - rdc_s_data
     - in
     - 576
     - Read-completion bus from the TX builder, south edge.
   * - rdc_n_data
     - out
     - 576
     - The same bus, two clk_pcie cycles later, north edge.

The bus is copied unchanged through exactly two register stages. It reads as
zero while clk_pcie is in reset, from the assertion on, and for the first two
cycles after it.

Configuration (north, clk_cfg)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite slave, 32-bit data, 12-bit byte address: csr_awvalid, csr_awready,
csr_awaddr[11:0], csr_wvalid, csr_wready, csr_wdata[31:0], csr_wstrb[3:0],
csr_bvalid, csr_bready, csr_bresp[1:0], csr_arvalid, csr_arready,
csr_araddr[11:0], csr_rvalid, csr_rready, csr_rdata[31:0], csr_rresp[1:0].
Address bits 1:0 are ignored. One write and one read may be outstanding at a
time. A write takes effect when its response is given; a read returns the value
after every write whose response was given before the read's address
handshake. Accesses to unmapped addresses read zero, ignore writes, and respond
OKAY. Byte strobes are honoured on writable registers.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
     - Bit 0, payload_128: writes end at multiples of 128 bytes when set, 256
       when clear.
   * - 0x004
     - EPOCH_TIME
     - RW
     - 0x0000_0024
     - Bits 7:0: an epoch closes this many clk_rx cycles after it opened (36,
       30 ns, after reset). 0 reads back as 0 and acts as 1.
   * - 0x008
     - FLUSH_TIMEOUT
     - RW
     - 0x0000_1000
     - Bits 15:0: clk_pcie cycles from a flush request's transfer to its
       time-out, or one cycle after the time-out of the read sent before it
       if that is later. The reads of one epoch entry time out together, at
       the deadline of the last of them. 0 acts as 1.
   * - 0x010
     - STATUS
     - RO
     - 0
     - Bit 0: the clk_rx side is out of reset, its sweep and copy load are
       done and the link is up. rx_seg_tready can still be low for a stall.
       Bit 1: the clk_pcie side is running. Bit 2: a configuration update is
       in flight.
   * - 0x100
     - PACKETS
     - RO
     - 0
     - Packets accepted (rx_seg_tsop transfers).
   * - 0x104
     - TRUNCATED
     - RO
     - 0
     - Packets truncated for want of a descriptor, counted when the record
       is built after the packet's last segment. A truncated packet whose
       record a reset loses may not be counted.
   * - 0x108
     - DROPPED
     - RO
     - 0
     - Packets cut off by a reset of clk_rx or clk_pcie.
   * - 0x10C
     - FLUSH_ERRORS
     - RO
     - 0
     - Flush completions with fl_cpl_err, on completions of awaited reads
       only.
   * - 0x110
     - FLUSH_TIMEOUTS
     - RO
     - 0
     - Flush reads that timed out.
   * - 0x114
     - UNEXPECTED
     - RO
     - 0
     - Flush completions whose tag is not out. The late completion of a
       timed-out read frees its tag and counts in neither this counter nor
       FLUSH_ERRORS.
   * - 0x118
     - RECORDS
     - RO
     - 0
     - Completion records released.

Counters are 32 bits, wrap, and are cleared by rst_cfg_n alone. An event counts
within 16 clk_cfg cycles of the transfer that caused it. A time-out counts
within 16 clk_cfg cycles of its deadline, and a packet cut by a reset within
16 clk_cfg cycles of the reset's assertion.

Control register copies
~~~~~~~~~~~~~~~~~~~~~~~

The clk_rx domain uses payload_128 and EPOCH_TIME; the clk_pcie domain uses
FLUSH_TIMEOUT. Each keeps its own copy, cleared to the reset values by its own
reset only. A copy is updated only from the clk_cfg registers, through an
update handshake, at these points:

* after a write to CTRL or EPOCH_TIME, the clk_rx copy at the first packet
  end or cycle with no packet open once the update has reached it;
* after a write to FLUSH_TIMEOUT, the clk_pcie copy at the next cycle in
  which no write is being read from staging;
* after the domain's own reset: the copy is loaded with the current register
  values before the domain accepts any transfer. If clk_cfg is itself in
  reset, the domain waits for it.

A reset of clk_cfg alone changes no copy: the running domains keep the last
values that they loaded, until software writes a register again. With no
earlier update in flight, an update reaches the clk_rx copy within four clk_rx
cycles of the write's response. Each packet keeps the payload_128 in force
when its first segment is accepted, so a packet that starts right after the
one open at the write can still take the old limit. STATUS bit 2 reads 1
until both copies have loaded. A new EPOCH_TIME applies to epochs opened
after the update, and a new FLUSH_TIMEOUT to flush reads sent after it.

Behaviour
---------

Buffers and writes
~~~~~~~~~~~~~~~~~~

Each queue consumes its descriptors in the order they arrived. Packets are
packed back to back into the queue's current buffer, from offset 0. When a
buffer is full, the packet continues at offset 0 of the queue's next buffer,
which may be on another GPU; the full buffer's next offset is not used again.
A packet that needs a further buffer when the queue holds none is truncated:
its remaining bytes are discarded, its record has truncated set and length
giving the bytes written, and the TRUNCATED counter counts it. A truncated
packet still leaves the buffer where it stopped, and the next packet of the
queue needs a new descriptor for its first byte only if the buffer is full.

A packet is cut into writes at every address that is a multiple of the maximum
payload (256 or 128 bytes), at every buffer end and at its own end. A write is
at most the maximum payload, and never crosses a 4 KB page. Every byte of a
packet is written exactly once, in one write, at its buffer address plus its
offset. Writes to one GPU are issued in the order in which their bytes arrived.
Writes to different GPUs are ordered only by the flush rule.

Between GPUs, the write issuer chooses round robin among the GPUs whose next
write is complete in the staging buffer and whose pw_gpu_ready bit is high.
The order among GPUs is otherwise free. pw_gpu_ready is sampled when the
issuer chooses a write, three or more clk_pcie cycles before its first beat is
shown. A write chosen while its bit was high is issued even if the bit falls
before its first beat, and at most four such writes show their first beat
after the bit falls.

Epochs and completion records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Time on the clk_rx side is divided into epochs. An epoch opens with the first
write after the previous one closed and closes EPOCH_TIME clk_rx cycles later,
or when it holds 16 records, whichever comes first. A record belongs to the
epoch that is open when its packet ends. When an epoch closes, each GPU that it
wrote to gets one zero-length flush read after the epoch's last write to it.
When every flush read of the epoch has completed, and every older epoch has
been released, the epoch's records are released on cr_* in order.

A flush completion with fl_cpl_err set, or a flush read that gets no completion
within FLUSH_TIMEOUT cycles, marks the epoch failed and is counted. A failed
epoch is still released, with flush_error set in all its records. When a
packet is still open at an epoch's close, a failure of that epoch is also
carried into the record of that packet, which ends in a later epoch, so that
every record whose data touched a failed epoch carries flush_error.

The tag of a flush read is {generation, entry, gpu}: bit 9 is the generation
that the entry keeps for that GPU, bits 8:3 the epoch entry, and bits 2:0 the
GPU. A
completion whose tag is not out is dropped and counted in UNEXPECTED; it
releases nothing. A tag whose read timed out stays out of use until its late
completion arrives or the clk_pcie domain is reset, so a late completion can
never match a newer read. The entry's next read to that GPU takes the other
generation, unless a tag of that generation is itself still out, in which
case it takes the first one that comes free before its marker. A marker whose
tag is still out when its epoch closes fails the epoch at once, which counts in
FLUSH_TIMEOUTS. This can happen only while reads of both generations of one
entry and GPU are out.

Flow control and stalls
~~~~~~~~~~~~~~~~~~~~~~~

rx_seg_tready is low:

* while the clk_rx or clk_pcie domain is in reset or recovering from one, and
  during the 128-cycle sweep after a reset of clk_rx;
* when the staging buffer (128 lines of 64 bytes) has fewer than five free
  lines, as counted on the clk_rx side;
* when the command queue of the segment's GPU has fewer than seven free
  entries, as counted on the clk_rx side (a segment can add two writes and an
  epoch marker, and the counts trail the pushes of the last few cycles);
* at the start of a packet when no completion record slot is free, or no
  epoch entry is free;
* for up to three cycles when a packet crosses into a new buffer, while the
  next descriptor is read;
* for up to five cycles, even at light load, when the four-entry segment
  buffer fills behind the free cycle that follows each packet end, or while
  a segment is sent back and issued again because an epoch marker has waited
  two cycles for a cycle without a write push, or because its packet ends
  while the open epoch holds 16 records or the record builder is full.

A GPU that stays paused (pw_gpu_ready low) therefore stops the whole port once
its writes leave fewer than seven of the 64 entries of its command queue free
or, with the writes of every GPU, fewer than five of the 128 staging lines.
Other GPUs' writes that are already complete keep issuing. When the GPU
resumes, the port recovers without loss.

A stall of fl_req_ready of any length holds the flush reads, and with them the
epochs and their records, which can stop the port. When fl_req_ready rises,
the port recovers without loss.

Resets
~~~~~~

Each domain's reset is asserted asynchronously and released synchronously to
its clock. It must be held for at least four cycles of its clock, and every
clock must run during a reset. No port accepts a transfer while the logic
behind it is in reset: rx_seg_tready, rx_desc_tready and rx_dreq_valid are low
while clk_rx is in reset; pw_valid, fl_req_valid and cr_valid are low while
clk_pcie is in reset; csr_awready, csr_wready, csr_arready, csr_bvalid and
csr_rvalid are low while clk_cfg is in reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
     - Lost
   * - rst_rx_n
     - Queue state and descriptor cache (by a 128-cycle sweep), the
       splitter's packet, residue and epoch, the clk_rx copy of the control
       registers (reloaded before traffic), the staging ring and command
       queues after the clk_pcie side has finished the writes that it keeps.
     - Records already released. The write in progress on pw_* and at most
       two more that the clk_pcie side has begun to read from staging, which
       complete. Configuration registers and counters.
     - The packet that the reset cuts (counted in DROPPED, no record), every
       write that the clk_pcie side had not begun to read from staging,
       every record and epoch not yet released, and every descriptor held.
   * - rst_pcie_n
     - Write issuer, completion orderer with its epochs and record banks,
       staging ring and command queues, the clk_pcie copy of the control
       registers, the pass-through stages.
     - Queue state and descriptors on the clk_rx side, and the offset of
       each queue after its last placed segment.
     - The packet on rx_seg that the reset cuts (counted in DROPPED, no
       record), the up to four segments taken in but not yet placed, every
       write not yet issued, and every record not yet released. A packet
       that ended among those segments gets no record and no count in
       DROPPED, and the next packet of its queue starts after the last
       segment of that queue that was placed.
   * - rst_cfg_n
     - Configuration registers (back to reset values) and counters.
     - Traffic, which runs on the last loaded copies.
     - Nothing in flight.

The PCIe controller must be reset together with the clk_pcie domain, so that no
flush completion issued before the reset can arrive after it.

A reset of clk_rx alone follows this order. The clk_pcie side sees the reset
through a synchronizer, finishes the write on pw_* and at most two more that
it has begun to read from staging, issues nothing more, and clears its side
of the staging ring, command queues, epoch and record FIFOs and its epoch
table. Flush reads still outstanding keep
their tags out of use until their completions arrive. It then answers with a cleared flag. The clk_rx
side holds its crossing pointers until that flag arrives, and only then clears
them. When both sides are clear and the clk_rx sweep and copy load are done,
rx_seg_tready rises. A reset of clk_pcie alone is handled the same way, with
the clk_rx side dropping its packet in progress and clearing its crossing
state once it sees the reset. The clk_pcie side holds its crossing pointers
through its reset and clears them only after the clk_rx side has stopped.
Records released before a reset stay released; no record is released twice.

A packet is cut by a reset when it has a segment accepted on rx_seg and the
reset reaches it before its last segment has been taken in. This is the case
when its last segment is accepted at one of the edges below, or not before the
reset:

* for rst_rx_n, the last clk_rx edge before rst_rx_n is asserted;
* for rst_pcie_n, the clk_rx edge at which the reset reaches the clk_rx
  side, the third to the fifth after rst_pcie_n is asserted, and the edge
  after it. rx_seg_tready is low from the next edge on.

A packet of one segment accepted at one of these edges is cut as well. Every
cut packet is counted once in DROPPED and gets no record. When rx_seg_tready
is already low for a stall at the edges of rst_pcie_n, no packet is cut
there, and a packet whose last segment was taken at the last edge with
rx_seg_tready high is not counted in DROPPED. Once the block has drained,
PACKETS therefore equals RECORDS plus DROPPED, except for packets that ended
before these edges and whose records the reset lost, and packets that ended
among the segments that a reset of clk_pcie loses before they are placed.
Those are counted in neither.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Segments of one queue back to back
     - Each sees the offset left by the one before, through the bypass. No
       stall.
   * - A segment crosses a buffer end, with younger segments of the same
       queue in the pipeline
     - The younger segments are cancelled and replayed after the next
       descriptor is read; each byte lands in the new buffer. rx_seg_tready
       falls for up to three cycles.
   * - A descriptor arrives for a queue shortly before a segment of that
       queue
     - The descriptor is usable by every segment of its queue accepted five
       or more clk_rx cycles after it. For a segment accepted earlier it may
       or may not be.
   * - Descriptor write and lookup on the same cache bank in one cycle
     - The write waits one cycle (rx_desc_tready low for that cycle); the
       lookup goes first.
   * - Record bank written and read in one cycle
     - Records alternate between the two banks, and a release reads the bank
       that is not being written; a bank conflict delays the release by one
       cycle.
   * - Two flush completions with the same tag
     - The first completes the read; the second is unexpected and counted.
   * - A flush completion in the same cycle as the read's time-out
     - The completion wins; the read is not counted as timed out.
   * - Epoch marker and a write to the same GPU in one cycle
     - The marker enters the command queue one cycle after the write.
   * - A configuration write while a packet is open
     - The copy loads at the points given in Control register copies.
   * - A reset of one fast domain while the other moves data
     - As in Resets above.
