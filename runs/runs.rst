Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`first_placement`
     - placement, global route for congestion
     - +31.9 ps (clk_rx, ideal clocks)
     - 0
     - not run
     - 0
     - not run
     - 18,608 um2
   * - :doc:`logic_signoff`
     - placement, with structure, crossings and gate-level simulation
     - +36.8 ps (clk_rx, ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 18,346 um2
   * - :doc:`placement_timing`
     - placement
     - +64.9 ps (clk_rx, ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 18,430 um2
   * - :doc:`first_signoff` run 1
     - GDS and sign-off, no ECO stage
     - +13.7 ps (router's extraction)
     - 0
     - met in sign-off; -25.3 ps on the router's extraction
     - 0
     - 0 (sign-off drc and routing)
     - 19,867 um2
   * - :doc:`first_signoff` run 2
     - GDS and sign-off
     - +55.2 ps (sign-off)
     - 0
     - +11.2 ps (sign-off)
     - 0
     - 0 (sign-off drc and routing)
     - 19,831 um2
   * - :doc:`signoff_grid`
     - GDS and sign-off from a clean checkout
     - +25.4 ps (sign-off, func SS)
     - 0
     - +10.4 ps (sign-off, shift FF)
     - 0
     - 0 (sign-off drc and routing)
     - 19,879 um2
   * - :doc:`signoff_grid`, after the RTL change
     - GDS and sign-off from a clean checkout of 70ccd9d
     - met (slack 63 of 63)
     - 0
     - met
     - 0
     - 0 (sign-off drc and routing); electrical failed on 52 slew pins
     - 19877 um2
   * - :doc:`closure_trial`
     - GDS and sign-off (no record), ECO hold margin 8 ps
     - met (slack 63 of 63)
     - 0
     - met
     - 0
     - 0 (sign-off drc and routing); electrical failed on 8 slew pins,
       design on the bound bench module
     - 10,270 um2 of cells (router)
   * - :doc:`extraction`
     - the same layout, router against sign-off extraction
     - router 4.8 to 9.1 ps pessimistic
     - 0
     - router at most 2.6 ps optimistic under 15 ps
     - not run
     - not run
     - same
   * - :doc:`abstract_check`
     - hand-off views against the flat block, slow and fast
     - model within 1.4 ps of flat on functional ports
     - not run
     - within 2 ps, scan ports within 16 ps
     - not run
     - not run
     - same
   * - :doc:`closure_signoff`
     - GDS and sign-off from a clean checkout of 85003ea, with record; not
       finished at the stop, constrained fails (CI's early run)
     - +80.2 ps (sign-off, func SS)
     - 0
     - +7.2 ps (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - 10,203 um2 of cells
   * - :doc:`flush_tags`
     - RTL: flush tag generation per entry and GPU; bench, coverage,
       mutants and the ordering model
     - not run
     - not run
     - not run
     - not run
     - not run
     - 16,700.1 um2 at synthesis
   * - :doc:`abstract_check`, release layout
     - hand-off views of d1f1357 against the flat block
     - model within 0.8 ps of flat on functional ports
     - not run
     - rst_pcie_n 2.01 ps optimistic at SS (the model gave more recovery
       slack), a miss of the 2 ps tolerance
     - not run
     - not run
     - same as the next row
   * - :doc:`closure_signoff`, run of d7b2e37
     - GDS and whole sign-off from a clean checkout, with record:
       SIGNOFF PASS, every own check passing
     - +102.1 ps (sign-off, func and capture SS)
     - 0
     - +6.8 ps (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - 10,327 um2 of cells, die 33,695 um2
   * - :doc:`release`
     - release run of 7d26875: SIGNOFF PASS with --release, nothing open
     - +102.1 ps (sign-off, func and capture SS)
     - 0
     - +6.8 ps (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - same layout as the run of d7b2e37
   * - :doc:`abstract_check`, clock slews of the ideal models
     - timing models of 6e7c9d1 on the release layout rebuilt from 64166b4
       against the flat block: PASS, and its fault test passes
     - model within 0.76 ps of flat on functional ports, 0.19 ps on resets,
       6.85 ps on scan ports
     - not run
     - same
     - not run
     - not run
     - same layout as the run of d7b2e37
   * - :doc:`release`, 1.1
     - release run of 6e7c9d1 from an empty build: SIGNOFF PASS with
       --release, nothing open; abstract check and fault test pass
     - +102.1 ps (sign-off, func and capture SS)
     - 0
     - +6.8 ps (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - same layout as the run of d7b2e37
   * - :doc:`shift_audit`, shift mode alone
     - early runs of the placed layout of 72795aa with the shift mode alone:
       the port-list false path (audit 19 min), none (2.7 min), a virtual
       clock (2.6 min, same endpoints)
     - not run
     - not run
     - not run
     - not run
     - not run
     - same layout as the run of d7b2e37
   * - :doc:`shift_audit`, 98fb3e4
     - clean make signoff --record: flow to GDS, then every shift-mode
       timing check stopped on unset_input_delay of a delay with a
       reference pin; run stopped
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - :doc:`closure_signoff`, 154dac1
     - clean make signoff --record from an empty build: SIGNOFF PASS (29,
       lock among them), every own check passing; CI trial beside it exit 0
       in 16.2 min
     - +102.1 ps (sign-off, func and capture SS)
     - 0
     - +6.8 ps (sign-off, FF)
     - 0
     - 0 (sign-off drc and routing)
     - 10,327 um2 of cells, die 33,695 um2, 66,123 cells
   * - :doc:`tie_cells`
     - flow of a7514a4 to GDS, 4 router threads; sign-off electrical, lvs
       and routing only (all three passed)
     - +99.4 ps (router's extraction)
     - 0
     - +6.9 ps (router's extraction)
     - 0
     - 0 (router and sign-off routing)
     - 10,304.9 um2 of cells, 65,575 cells, 75 tie cells
   * - :doc:`footprint`
     - die at the origin: flow to the final DEF, GDS and views with four
       router threads; sign-off placement, grid, routing and LVS pass
     - +82.8 ps (router's extraction, clk_rx SS), +98.1 ps before
     - 0
     - +6.9 ps (router's extraction, FF)
     - 0
     - 0 (router), sign-off routing passes
     - 10,286 um2 of cells, die 33,695 um2, 66,346 cells
   * - :doc:`scan_order`
     - clock tree of 5721cab to the final layout with chains ordered by
       clock leaf (d23e458; f303676 without link buffers before it), own
       checks; no sign-off
     - +84.1 ps (router's extraction, func and capture SS)
     - 0
     - +7.0 ps (router's extraction, shift FF)
     - 0
     - 0 (router)
     - 10,188 um2 of cells (cell lists), 64,817 cells
   * - :doc:`power_area`, 5721cab measured
     - clean flow of 5721cab, 8 router threads; sign-off power and slack
     - +102.1 ps (sign-off, func and capture SS)
     - 0
     - +6.8 ps (sign-off, FF)
     - 0
     - 0 (router)
     - 10,326.5 um2 of cells, 66,123 cells, 242.5 mW
   * - :doc:`power_area`, gated macro clocks
     - flow of 5721cab on the RTL of d488533; sign-off power, slack
     - +54.1 ps (sign-off, func SS)
     - 0
     - passed (sign-off, every mode)
     - 0
     - 0 (router)
     - 188.9 mW, 7,499 hold cells
   * - :doc:`power_area`, ECO on the open extractor at 3 ps
     - 5721cab's netlist, no padding, 4 router threads; sign-off slack,
       electrical, clocks
     - +97.7 ps (router's extraction)
     - 0
     - -0.001 ps (sign-off, func and capture FF, rdc_s_data[536]): slack failed
     - 0
     - 0 (router)
     - 3,292 hold cells
   * - :doc:`power_area`, integrated, ECO at 6 ps
     - flow of ebaa444, 8 router threads; sign-off slack, power, ir,
       electrical, lvs, equiv, gatesim (all passed); scan shift failed on
       chains 6 and 17
     - +48.0 ps (sign-off, func and capture SS)
     - 0
     - +0.50 ps (sign-off, shift FF)
     - 0
     - 0 (router)
     - 61,293 cells, 2,357 hold cells, 74 tie cells, 188.2 mW
   * - :doc:`power_area`, integrated, ECO at 8 ps
     - flow of e0c197b, 8 router threads; views, scan shift and chain check
     - +54.9 ps (router's extraction)
     - 0
     - +8.1 ps (router's extraction)
     - 0
     - 0 (router)
     - 10,026.5 um2 of cells, 61,045 cells, 2,267 hold cells, 74 tie cells
   * - :doc:`power_area`, record run of 7e90d1f
     - clean ``make signoff --record``: SIGNOFF PASS, every own check
     - +55.3 ps (sign-off, func and capture SS)
     - 0
     - +3.4 ps (sign-off, func and capture FF)
     - 0
     - 0 (router, sign-off drc and routing)
     - 10,026.5 um2 of cells, 61,045 cells, 188.3 mW
   * - :doc:`power_area`, macro clock gates moved up the tree
     - flow from the tree stage on the record run's placement, 8 router
       threads, to the final layout; not kept
     - +60.4 ps (router's extraction)
     - 0
     - +8.2 ps (router's extraction)
     - 0
     - 0 (router)
     - 61,303 cells, 2,360 hold cells (631 at macro inputs)
   * - :doc:`power_area`, port registers' clock drivers moved up
     - tree stage on the record run's placement; no move met its bounds,
       stopped there; not kept
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`release`, release 1.2 (6b8b46f)
     - clean ``make signoff --release``: SIGNOFF PASS with nothing open,
       every own check; final DEF as in the record run
     - +55.3 ps (sign-off, func and capture SS)
     - 0
     - +3.4 ps (sign-off, func and capture FF)
     - 0
     - 0 (router, sign-off drc and routing)
     - 10,026.5 um2 of cells, 61,045 cells, 188.3 mW
   * - :doc:`power_area`, record run of b238129 (macro inputs at 2 ps)
     - clean ``make signoff --record``: SIGNOFF PASS, every own check
     - +56.7 ps (sign-off, func and capture SS)
     - 0
     - +2.2 ps (sign-off, FF, descriptor bank 0 write data)
     - 0
     - 0 (router, sign-off drc and routing)
     - 10,021.1 um2 of cells, 60,952 cells, 2,170 hold cells, 188.3 mW
   * - :doc:`speed_grade`, release 1.2's layout at the fast grade
     - sign-off ``--only slack`` at both grades: PASS
     - +14.1 ps fast, +56.7 ps base (sign-off, func and capture SS)
     - 0
     - +2.2 ps (sign-off, FF)
     - not run
     - not run
     - layout of b238129
   * - :doc:`speed_grade`, first layout at the fast grade (6c24dc7)
     - sign-off of both grades, not a record: 24 checks pass; die goal,
       clock slew, drc and lvs (no GDS), rebuilt and record fail
     - +73.9 ps fast, +120.5 ps base (sign-off, SS)
     - 0
     - +3.2 ps (sign-off)
     - 0
     - not run (no GDS)
     - 10,192 um2 of cells, 52,329 at synthesis, 192.6 / 192.4 mW
   * - :doc:`speed_grade`, record runs of both grades (b93b4d8)
     - clean ``make signoff --record``: SIGNOFF PASS at both grades, every
       own check
     - +36.1 ps fast, +100.1 ps base (sign-off, func and capture SS)
     - 0
     - +2.2 ps (sign-off, FF)
     - 0
     - 0 (router, sign-off drc and routing)
     - 10,198.6 um2 of cells, 63,441 cells, 2,425 hold cells, 192.8 /
       192.6 mW
   * - :doc:`reset_repairs`, record runs of both grades (7a50f90)
     - ``make signoff --record`` on the built layout: SIGNOFF PASS at both
       grades, every own check but the abstract check (one port over its
       2 ps tolerance)
     - +53.3 ps fast, +113.7 ps base (sign-off, func and capture SS)
     - 0
     - +2.3 ps (sign-off, FF)
     - 2 tracks at the end of global routing
     - 0 (router, sign-off drc and routing)
     - 10,117.2 um2 of cells, 62,364 cells, 1,789 hold cells, 192.1 mW
   * - :doc:`port_buffers`, partial record runs of both grades (30ef64d)
     - sign-off ``--only placement,routing,slack,power --record``: those
       four pass at both grades; every own check passes, the abstract
       check and the new port-buffer check among them
     - +54.0 ps fast, +109.3 ps base (sign-off, func and capture SS)
     - 0
     - +2.2 ps (sign-off, FF)
     - 0
     - 0 (router, sign-off routing); DRC not run
     - 10,260.3 um2 of cells, 63,416 cells, 2,549 hold cells, 193.1 mW
   * - :doc:`release`, release 1.3 (3bdae9c)
     - clean clone, ``make signoff --release``: SIGNOFF PASS at both
       grades, every own check
     - +54.0 ps fast, +109.3 ps base (sign-off, func and capture SS)
     - 0
     - +2.2 ps (sign-off, FF)
     - 0
     - 0 (router, sign-off drc and routing)
     - 10,260.3 um2 of cells, 63,416 cells, 2,549 hold cells, 193.1 mW
   * - :doc:`release`, record runs after release 1.3 (fd980a9)
     - clean clone, ``make signoff --record``: SIGNOFF PASS at both grades,
       every own check; ``runs/signoff.csv`` unchanged
     - +54.0 ps fast, +109.3 ps base (sign-off, func and capture SS)
     - 0
     - +2.2 ps (sign-off, FF)
     - 0
     - 0 (router, sign-off drc and routing)
     - the release's layout, byte for byte
   * - :doc:`link_handshake`, layout 1 (7391480)
     - GDS and views; sign-off ``--only placement,routing,slack,power``:
       those four pass at both grades; every own check passes
     - +35.1 ps fast, +99.1 ps base (sign-off, func and capture SS)
     - 0
     - +2.2 ps (sign-off, FF)
     - 0
     - 0 (router, sign-off routing); DRC not run
     - 63,690 cells, over the bound of 63,500; 2,941 hold cells;
       193.6 mW
   * - :doc:`link_handshake`, layout 2, partial record runs (a738898)
     - GDS and views; sign-off ``--only placement,routing,slack,power
       --record``: those four pass at both grades; every own check passes
     - +24.9 ps fast, +88.9 ps base (sign-off, func and capture SS)
     - 0
     - +2.4 ps (sign-off, FF)
     - 0
     - 0 (router, sign-off routing); DRC not run
     - 10,324.9 um2 of cells, 63,486 cells, 2,732 hold cells, 193.5 mW
   * - :doc:`release`, release 1.4 (2c9c1d6)
     - clean clone, ``make signoff --release``: SIGNOFF PASS at both
       grades, every own check
     - +24.9 ps fast, +88.9 ps base (sign-off, func and capture SS)
     - 0
     - +2.4 ps (sign-off, FF)
     - 0
     - 0 (router, sign-off drc and routing)
     - 10,324.9 um2 of cells, 63,486 cells, 2,732 hold cells, 193.5 mW
