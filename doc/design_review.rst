Design review
=============

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan. They worked concrete cases through it and
reported the faults below, each with its failing case. A second reading of the
plan added cases R1 to R5. The table gives the fix that the design took and
the test or flow run that covers it. Bench runs are named by their plusarg
(``+test=NAME``); ``make`` targets and flow stages by name.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Writes cut by byte count share staging lines between writes, so a
       released line can be reused while the other write's GPU is paused, and
       a 1,500-byte packet needs 29 to 35 beats.
     - serious
     - Writes end at address multiples of the maximum payload, at buffer
       ends and at the packet end. A packet starts a new staging line, so
       every line belongs to one write; at most 25 beats per packet.
     - ``workload`` (both payload settings, random offsets, 24.45 beats per
       packet), ``paused_gpu`` (bytes around every write boundary)
   * - 2
     - The flush read can overtake the epoch's last write while that write's
       beats are still in the issuer.
     - serious
     - Epoch markers pass through the beat pipeline; no flush request for a
       GPU before pw_eop of every earlier write to it has been transferred.
     - The bench's PCIe model checks the rule at every fl_* request in every
       run; ``flush``, ``latency``
   * - 3
     - A buffer end gives the younger segments of the same queue a new
       offset with the old descriptor.
     - serious
     - Younger segments of the queue are cancelled and replayed after the
       next descriptor is installed.
     - ``buffer_end`` (back-to-back segments across a buffer end into
       another GPU, every byte's address checked); queue-state model of
       ``make model``
   * - 4
     - At 16 entries with 25 ns epochs the round trip is not covered; at 48
       entries the records overflow 512 slots; a Gray count over 48 entries
       changes three bits at the wrap.
     - serious
     - Epochs of 36 clk_rx cycles; packet starts gated by record credits;
       crossing counters are power-of-two Gray codes; ``rbs_gray_fifo``
       fails elaboration on another depth.
     - ``workload`` at 16 entries (default) and ``make bench-epochs`` at 32
       and 48; the link unit bench (``scripts/units_sim.sh``)
   * - 5
     - The latency budget undercounts unaligned starts and a buffer end
       (about 19.8 ns against 18).
     - serious
     - Writes aligned to the payload; the issuer prefetches the head command
       and its first line.
     - ``latency``: ``FIGURE first_beat_ns`` 16.53
   * - 6
     - A flush that never returns stops the port for good.
     - serious
     - A flush timer per entry and an error bit; a failed or timed-out flush
       releases its records with flush_error and is counted.
     - ``flush`` (one read lost, one failed), ``paused_gpu`` (GPU paused
       for 2 us)
   * - 7
     - A reset of clk_pcie alone releases records early and sends stale
       data.
     - serious
     - A reset of either fast domain clears the whole crossing path on both
       sides through the link reset; the packet in progress is dropped and
       counted; the PCIe controller is reset with clk_pcie.
     - ``reset_pcie``, ``reset_rx`` (every later byte and record checked,
       an access in the first cycle after the reset)
   * - 8
     - A reset of clk_cfg, or a payload write during traffic, produces
       writes over the limit.
     - serious
     - Each fast domain keeps its own copy of the control registers, cleared
       by its own reset only and loaded between packets or writes.
     - ``reset_cfg``
   * - 9
     - Pin capacity: 810 pins on the east edge and 746 on the north edge do
       not fit at the plan's first pitches.
     - serious
     - West and east pins on M4 and M6, north and south on M5 and M7 at one
       pin per three tracks; the pass-through pins in a window at the same x
       on both edges.
     - ``make check-floorplan`` (pins per edge and layer against capacity)
   * - 10
     - The cell estimate leaves out hold repair at macro inputs, port inputs
       and shift paths.
     - serious
     - Estimate corrected; EPOCH_ENTRIES chosen nearest 50,000 placed cells.
     - Cell counts at the first synthesis and placement (run record
       ``epoch_entries``); after hold repair in the routed runs about 70,500
       cells besides fill and taps, with 16,891 repair buffers (run record
       ``signoff_grid``)
   * - 11
     - Static IR drop of about 6.8% with supply points 50 um apart.
     - serious
     - Supply points on M9 at 40 um or less, an M8 and M9 mesh, M7 over the
       macro rows.
     - The sign-off ``ir`` check: 14.9% on the first grid (run record
       ``first_signoff``), and the present grid in run record
       ``signoff_grid``
   * - 12
     - M4 is blocked over every macro, and four staging macros in one column
       exceed the free height.
     - minor
     - Staging and command queues in two rows of four; buses over macros on
       M6.
     - Global route after placement: 0 overflow (run record
       ``first_placement``)
   * - 13
     - An epoch marker and a write to the same GPU in one cycle need two
       writes to a single-port command queue.
     - minor
     - The marker is pushed in a cycle with no write push, at least one
       cycle after the epoch's last write.
     - ``buffer_end`` (epoch times of 0 to 8 cycles under short packets, so
       that closes meet writes; whether a close fell on the very cycle of a
       write is not seen at the ports)
   * - 14
     - The end of a 16 KB buffer does not fit a 14-bit compare.
     - minor
     - The queue word carries whether the offset is in the buffer's last
       64-byte block.
     - ``buffer_end`` (a 16 KB buffer filled to its end)
   * - 15
     - In shift, cross-domain D-pin hold is timed between separately built
       trees.
     - minor
     - Repaired, or a false path in shift with its written reason.
     - Shift-mode hold repaired by the flow over all three modes, and met
       in every mode and corner of the sign-off runs (run records
       ``first_signoff`` and ``signoff_grid``)
   * - R1
     - A late flush completion can release a newer epoch that reuses its
       entry and tag.
     - serious
     - Tags carry a generation per entry and GPU; a timed-out tag stays out of use
       until its completion returns or clk_pcie is reset.
     - ``flush`` (late completion after the entry is reused); ordering model
       of ``make model``
   * - R2
     - A packet that spans two epochs loses the flush error of the first.
     - serious
     - Each epoch close carries a packet-open bit, and the orderer carries a
       failed epoch's error into the next record.
     - ``flush`` (a spanning packet whose first epoch's flush fails)
   * - R3
     - A reset of clk_rx alone can issue stale writes, or cut a posted write
       short.
     - serious
     - Link reset: the clk_pcie side finishes its write, stops and clears,
       and only then does the clk_rx side clear its pointers.
     - ``reset_rx``; the link unit bench (resets of each side and of both, and a follower that becomes ready just after the leader has timed out)
   * - R4
     - After a reset of clk_rx alone, writes can exceed the configured
       maximum payload.
     - serious
     - After its own reset, each fast domain loads the current register
       values before it accepts a transfer; a reset of clk_cfg alone loads
       nothing.
     - ``reset_cfg`` (payload 128, rst_rx_n alone, every write held to 128)
   * - R5
     - Short packets to a paused GPU fill its command queue before the
       staging buffer.
     - serious
     - The segment path stalls while the target command queue has too few
       free entries for two writes and a marker.
     - ``paused_gpu`` (aligned 64-byte packets to one paused GPU)

Power and area recovery
-----------------------

The plan for release 1.2, which gives back power and area while keeping every
target, was reviewed in the same way before it was carried out. The review
read the constraints, flow scripts and run records of the signed-off block
and worked cases across modes and budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Clock gates inferred by synthesis stop the chains. A gate inferred for
       the descriptor store registers takes its enable from flip-flops that
       hold pattern bits in shift, and its test pin stays low because scan is
       inserted after synthesis, so those flip-flops miss scan_clk edges.
       Equivalence runs with scan_en at 0 and cannot see it.
     - serious
     - Clocks are gated only through ``rbs_clock_gate`` with its test enable
       on scan_en, as the earlier gates are; synthesis infers no gates.
     - ``make check-scan`` on the final netlist and sign-off's gate-level
       runs of the test-mode bench after the gating change (run record
       ``power_area``)
   * - E2
     - Chains ordered again after the tree can end on a synchronizer's first
       stage, whose output then also drives the scan_out port buffer. The
       rule was checked only on the placed database, before any new order.
     - serious
     - The new order keeps the end-of-chain rule, and the chain rules of the
       floorplan check also run on the final database.
     - ``make check-chains`` on the final database, and its planted chain
       that ends on a first stage in ``make checks-test`` (run record
       ``scan_order``)
   * - E3
     - The ECO loses its guard band. Derived where router and sign-off read
       one SPEF, the margin comes out near 0, but nets that the ECO adds or
       moves are timed on the router's own extraction, so a scan link
       repaired to +0.5 ps can fail at sign-off while the ECO's reports pass.
     - serious
     - The ECO times on the open extractor's SPEF, extracts again after its
       route and repeats the hold pass until no endpoint is under the margin.
       The margin stays positive, derived from the difference left on one
       SPEF: 8 ps, since paths from input ports read up to 7.4 ps above
       sign-off; the macro inputs, which read within 0.8 ps, take 2 ps in
       both repairs since 26a32ca.
     - Hold slack of the ECO's last pass against sign-off's, endpoint by
       endpoint and by endpoint class (``scripts/compare_signoff_slacks.py``,
       run record ``power_area``, sections The integrated flow and Macro
       inputs at a hold margin of their own)
   * - E4
     - The first targets could not be met by the causes named. Macro inputs
       need a delay cell each whatever the flow does, and without the
       padding, output port and scan input classes about 4,100 hold cells
       would remain against 3,000 planned, with 25 cells of room under the
       cell target.
     - serious
     - At most 4,000 hold cells and 63,500 cells; the hold cells are split
       by the endpoint class that they serve, with the count that each
       cause needs.
     - The hold-cell table by class before and after (``make hold-classes``,
       run record ``power_area``)
   * - E5
     - Gate enable timing given to the project's clock tree check, which
       times without derates and in the functional mode alone, so an enable
       with 10 ps there can fail sign-off's gating check at SS. It would also
       repeat a check that sign-off makes.
     - serious
     - Enable timing is sign-off's slack check in every mode and the flow's
       repair in every scene; the clock tree check keeps insertion, skew and
       port offset.
     - Sign-off's slack in every mode at SS and FF after the gating change
       (run record ``power_area``)


Faster speed grade
------------------

The plan for release 1.3, which closes the one layout at a second, faster
grade (clk_rx 769 ps, clk_cfg 1,538 ps), was reviewed before it was carried
out, from the statement of work, the plan, the sign-off configuration, the
bench, the constraints and release 1.2's run records. The column Run gives
the state at the head; a case is closed only by the run it names.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Run
   * - S1
     - The fast grade's power and drop judged at the base grade's activity:
       with the base grade's design description, sign-off's workload runs
       clk_rx 8% slower than the fast constraints time it, the power check's
       period item fails, and drop has no fast-grade power.
     - serious
     - ``signoff/elbaite_rbs_fast.toml`` reads ``design_fast.json``, the
       base grade's description with clk_rx 0.769 ns and clk_cfg 1.538 ns
       as period and target (``scripts/design_fast.py``, checked in CI).
     - Record runs of b93b4d8 (run record ``speed_grade``, sections Record
       runs of both grades and Power by class): both sign-offs pass, the
       fast one's power check at 0.769 and 1.538 ns, 192.6 mW (base
       192.8), drop 1.21% (base 1.19%). Read by class: the fast workload's
       clocks run at 2.60 G transitions a second (base 2.40 G) and its
       energy is 5.3% higher, but it lasts 5.4% longer, since the block
       carries 461.7 against 497.2 Gb/s; hence the equal average power.
       Open: the release run.
   * - S2
     - The fast grade's bench figures would be the base grade's: an extra
       bench at 0.769 ns serves coverage and mutants only, so the goals
       would pass on figures measured at 833 ps.
     - serious
     - No extra bench; the fast description makes sign-off's bench run
       every run at 0.769 ns.
     - First layout at the fast grade: the fast configuration's bench gave
       rx_gbps 461.7 and first_beat_ns 16.81 (base 497.2 and 16.53). CI runs
       the fast configuration's bench. The record run of b93b4d8 gave the
       same figures and wrote the rows of ``elbaite_rbs_fast`` into
       ``runs/signoff.csv``. Open: the release run.
   * - S3
     - Sixteen epoch entries no longer cover the 400 ns flush round trip:
       at 27.7 ns epochs they cover (16 - 1) x 27.7 - 40 = 375 ns.
     - serious
     - ``EPOCH_ENTRIES`` 16 to 18 (6c24dc7), ``EPOCH_TIME``'s reset value
       kept; 431 ns at the fast grade, 470 ns at the base grade
       (specification, Throughput).
     - The locked bench at both periods, every run passing: 497.2 Gb/s at
       833 ps and 461.7 Gb/s at 769 ps at 18 entries (run record
       ``speed_grade``). At 16 entries the bench gave 428.9 Gb/s at 769 ps,
       not the predicted 398: its epochs do not all reach their time limit,
       so the rule's bound, not the bench, called for the change.
