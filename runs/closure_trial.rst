Sign-off trial of the closure flow
==================================

A whole ``signoff run`` (without ``--record``) on the layout that the
working tree of commit c082e23 built with the flow changes of ba09dbb at
an ECO hold margin of 8 ps, started before the clean run, to find what the
clean run would fail. Its build folder was used by later ECO runs while it
ran, so its gate-level, DRC and mutant figures may mix two layouts, and
nothing of it was recorded.

What it found
-------------

.. code-block:: text

   FAIL  design       13 of 14 items passed
         fail bench/inside: 1 places where the bench reaches inside the design:
         tb/exception_checks.sv:109 bind elbaite_rbs
   FAIL  electrical   16 of 20 items passed
         fail slew/func/SS: 8 pins over; worst u_rx_reset.u_select/B1 0.4112 ns
         (at most 0.32), u_cfg_reset.u_select/B1 0.4105 ns (at most 0.32)
         fail pending/port_buffers: nothing fails under the pending row
         elbaite_rbs:electrical:port_buffers: remove the row
   PASS  slack        63 of 63 items passed
   PASS  ir, corners, routing, drc, lvs, grid, macros, gatesim, mutants,
         bench, coverage, equiv, rtl, crossings, power, parasitics

* The exception checks were bound into the block. They are now instantiated
  beside it in both benches, and ``signoff run --only design,bench`` passes
  (14 of 14 design items).
* Every port keeps its buffer now, so the pending row of rst_rx_n is gone.
* The eight pins over the slew limit hang on one net, the inverter of
  test_mode (INVx2, 126 um of pins) to the three reset selects and the clock
  gates' enables. It is constant in every mode, and the router reads 181 ps
  of slew at its driver where sign-off's timer reads 408 ps, so neither the
  repair with the constants on nor the scan enable tree's repair with them
  off touched it. The ECO now repairs the trees of both test ports with
  their constants off and gives any net of their cone that is driven by a
  gate and spans more than 50 um a BUFx6f of its own (two nets on this
  layout).

The exception audit of sign-off took over 45 minutes in each mode at SS on
this layout. Its verdict was not awaited.
