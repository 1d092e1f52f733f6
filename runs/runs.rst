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
