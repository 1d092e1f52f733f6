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
