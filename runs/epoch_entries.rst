Choice of EPOCH_ENTRIES
=======================

The statement of work sets ``EPOCH_ENTRIES`` within 16 to 48 and asks for the
value nearest 50,000 placed cells. The first placement (see
:doc:`first_placement`) was made at the plan's 32 entries and held 57,463
placed cells, 15% over. The completion orderer grows by about 270 cells an
entry (its epoch table, flush tags and timers), against the 100 to 150 of the
plan's estimate, so the entry count moves the total by about 4,300 cells
between 16 and 32.

.. list-table::
   :header-rows: 1

   * - EPOCH_ENTRIES
     - Placed cells (taps aside)
     - Registers
     - Workload rate (bench)
   * - 16
     - 52,490
     - 13,777
     - 441.8 Gb/s
   * - 32
     - 57,463
     - 14,593
     - 497.5 Gb/s
   * - 48
     - not placed
     - not placed
     - 497.9 Gb/s

The rates at 32 and 48 come from the workload run built with the parameter
set through the simulator (``make bench-epochs``); the rate at 16 is the
sign-off bench run on commit 8104787 (``signoff run --only
lock,design,bench``), which also gave ``first_beat_ns`` = 16.53. At 16
entries the epoch table covers (16 - 1) x 30 - 40 = 410 ns of flush round
trip, and the workload with the bench's 400 ns round trip stays above the
400 Gb/s target, so the default is 16. The cell counts are from ``make
place`` with 8 threads.

The scan chains were widened from 16 to 20 ports at the same commit: 13,777
scan flip-flops over 16 ports had needed chains of about 860 flops, and the
plan allows about 800. Twenty ports give chains of at most 719 flops.

Still open: the planned 50,000 cells is missed by 5% before the clock tree
and hold repair, which the plan expects to add 6,000 to 18,000 cells.
