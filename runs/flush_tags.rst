Flush tag generation per entry and GPU
======================================

The ordering model's check BOTH_GENERATIONS and two bench cases built from
its traces showed that, after a reset of clk_rx, a flush marker could fail at
once while only one generation of its tag was out. The record then carried
flush_error and FLUSH_TIMEOUTS counted one time-out too many. The interface
specification allows that failure only while reads of both generations are
out. This was the one row of ``signoff/pending`` at commit 92524d1.

Cause
-----

The completion orderer kept one generation bit per epoch entry and changed
it at a release, or at a link clear for an entry with a read awaited, unless
a tag of the other generation was busy on any GPU. Two ways round that rule
were found:

* An entry whose read timed out, and which a reset of clk_rx cleared before
  its release, had no read awaited at the link clear and kept its
  generation, so the first marker after the reset found its own tag busy
  (``one_generation``).
* An entry that kept its generation because a tag of the other generation
  was busy on another GPU kept it after that tag came free, so a marker to
  the GPU of the cut read failed on that read's tag (``cut_read``).

Fix
---

Commit 4647f50 keeps one generation bit per entry and GPU. While the pair has
no read of the entry's present use (none sent and no marker failed at once
since the release or link clear, and no marker taken in the cycle), it takes
the other generation in the cycle in which its own tag is busy and the
other's is free. The busy vectors are taken after the cycle's transfer and
completion. The generation holds from the marker to the release or link
clear, since completions are matched against it. A marker then fails at once
only while both tags of its entry and GPU are out. The orderer gains 112
flip-flops at 16 entries.

.. list-table:: Synthesis before and after (log of the synthesis step)
   :header-rows: 1

   * - Commit
     - Cells
     - Registers
     - Area
   * - 92524d1
     - 49,510
     - 14,687
     - 16,569.9 um2
   * - 4647f50
     - 50,685
     - 14,799
     - 16,700.1 um2

Tests
-----

``make bench-flush-tags`` runs the three cases of ``tests/cases/flush_tags.txt``
on their own testbench top, ``tb_flush_tags``. ``cut_read`` now takes the tag
that the design gives to the read that the reset cuts off, since with a
generation per GPU that read is 0x001 where it was 0x201. ``cut_read_one_gpu``
is new: it drives the same sequence on one GPU, so that the cut read has the
other generation (0x201) while the timed-out read 0x001 is still out.

.. list-table:: make bench-flush-tags (Verilator)
   :header-rows: 1

   * - Case
     - Orderer of 92524d1
     - Orderer of 4647f50
   * - one_generation
     - FAIL: flush_error = 1, expected 0; FLUSH_TIMEOUTS 2, expected 1
     - PASS, read 0x200 after the reset, FLUSH_TIMEOUTS 1
   * - cut_read
     - FAIL: marker to GPU 1 failed with only 0x201 out; FLUSH_TIMEOUTS 2
     - PASS, the read cut off was 0x001, FLUSH_TIMEOUTS 1
   * - cut_read_one_gpu
     - FAIL: marker to GPU 1 failed with only 0x201 out; FLUSH_TIMEOUTS 2
     - PASS, read 0x001 after the reset, FLUSH_TIMEOUTS 1

The left column comes from the testbench of 4647f50 run on a worktree of
92524d1, and the right one from the working tree of 4647f50. The four-state
simulator (``make bench-flush-tags-event``) passes all three on 4647f50. CI
runs ``make bench-flush-tags``.

Sign-off's bench, coverage and mutants on the RTL of 4647f50 (``signoff run
--only design,bench,coverage,mutants -j 4``) passed: design 14 of 14, bench 18
of 18 (431.1 Gb/s, first beat 16.53 ns), lines and branches 99.5%, mutants 28
of 30 and 18 of 20 with the four survivors of ``mutant_survivors``. The
orderer's unit bench (16 and 48 entries) and the PCIe path unit bench (16, 32
and 48 entries) pass in both simulators (``scripts/pcie_units.sh``).

The ordering model (``make model``, commit d4f9159) now has the rule per
entry and GPU and passes with BOTH_GENERATIONS and a check per pair,
PAIR_GENERATIONS: 32,559,256 states in 201 s on four threads, where the model
of one generation per entry had 13.9 M. Its figures and faults are in the
section Ordering model check of the model check document.

What stays open
---------------

The model's stricter check CUT_TAGS (no marker fails at once on the tag of a
read that a reset of clk_rx cut off) still fails, in 164,696 states. Its trace
holds a timed-out read and a cut read of the same entry and GPU, one of each
generation, so both tags are out. The specification allows the failure then,
and no rule with one generation bit can avoid it. It stays in ``make
model-known-misses``. No bench case drives that trace, and the bench's record
check, which accepts flush_error only after a read since the packet started
has failed, would flag the outcome that the specification allows.
