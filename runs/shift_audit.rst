Shift-mode exception audit in CI's early run
=============================================

CI took about 31 minutes against the 20 it aims at, and 23 of them were the
early sign-off run on the placed layout (``make early``), in which the audit
of the shift mode's exceptions ran 17.5 minutes on one core while the func
and capture audits took 3 and 2.4.

Runs
----

Three early runs of the shift mode alone, each with ``-j 1``, on the placed
DEF of commit 72795aa (``build/elbaite_rbs/5_place.def``), in scratch copies
of that commit whose sign-off configuration lists only the shift mode. The
configuration with one mode fails sdc, constrained and exceptions on the
missing modes (clk_cfg has no clock, scan_en and test_mode are held in every
mode, the func and capture limits match no mode, and the crossings
exceptions of the fast clocks match no path); those failures are the same
in all three and say nothing about the shift mode.

.. list-table::
   :header-rows: 1

   * - Shift mode's last exception
     - Audit of the shift mode
     - Whole early run
     - Figures
   * - ``set_false_path -from $unsampled_inputs`` (1,306 ports; as committed)
     - 15:50:44 to 16:09:40, 19 min
     - 24 min 54 s
     - timed_endpoints 30,898, exceptions 23, excepted_endpoints 9,275
   * - none (the false path left out)
     - 2.7 min
     - about 4 min
     - 22 exceptions; the exceptions check then also fails
   * - the same ports' delays counted from a virtual clock ``unsampled``
       of the shift mode, and ``set_false_path -from [get_clocks unsampled]``
     - 16:07:52 to 16:10:30, 2.6 min
     - 8 min 38 s
     - timed_endpoints 30,898, exceptions 23, excepted_endpoints 9,275

The port list is what makes the audit slow, not the paths it cuts: with the
exception left out the audit is as fast as the others, and the clock form
cuts the same endpoints (the same timed and excepted counts) in a sixth of
the time. The trial of the clock form lacked the comment above its false
path and so failed the exceptions check's reason item once; the committed
form has it.

Change
------

First form (98fb3e4): ``constraints/shift.sdc`` took the functional
inputs' delays off the scan clock with ``unset_input_delay`` and gave them
delays from the virtual clock ``unsampled``. The early run passed, since
before the tree ``at_mean_arrival`` gives a plain ``-clock``, but the clean
``make signoff SIGNOFF_FLAGS="--record -j 12"`` of 98fb3e4 stopped in every
timing check of the shift mode after the flow had run:

.. code-block:: text

   ERROR slack        0 of 1 items passed, 1220 s
           error run: openroad exited with 1: Error: constraints/shift.sdc:31: rx_seg_tvalid already
           has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the
           port out of the earlier set_input_delay

(crossings, parasitics, clocks, electrical, sdc, exceptions, constrained and
corners the same). The run was stopped there. The flow had read the same
file without stopping and gave the same placement and tree, but hold
buffers numbered two apart from the build of 72795aa; its layout was not
judged.

Second form (this commit): ``constraints/ports.sdc`` gives the west, east,
south and configuration inputs their delays from ``unsampled`` in the shift
mode in the first place (the same 375, 500, 400, 500 and 670 ps and 0 ps
as in the other modes), ``constraints/clocks.sdc`` creates the virtual clock
in the shift mode after the real clocks are propagated, and
``constraints/shift.sdc`` keeps only the false path from that clock. On the
routed layout of 72795aa at SS with the extracted parasitics of the
hand-off views, every endpoint's worst setup slack (33,374 endpoints) and
worst hold slack (30,279) in the shift mode is the same under the old and
the new constraints (a probe run with the router's timer, endpoint lists
compared line by line). The proof of the exception is unchanged: ``make
check-inputs`` fails unless every endpoint of these ports is a scan
flip-flop's D pin. Whether the flow gives the same layout, and the sign-off
of the change, are in the runs table.

Results
-------

* Clean ``make signoff SIGNOFF_FLAGS="--record -j 12"`` of 154dac1: SIGNOFF
  PASS with every own check passing and every figure equal to the record
  (run record ``closure_signoff``, Run of 154dac1). The flow gave a layout
  with the same cells and figures, not byte for byte the same DEF.
* Early run of the placed layout with the second form, three modes,
  ``-j 4``, beside the regeneration of the views: constrained 26 of 26,
  exceptions 3 of 3, sdc 32 of 32, with timed_endpoints 97,557, exceptions 37
  and excepted_endpoints 17,213 as before; 742.7 s in all, the three audits
  under 3 minutes each.
* CI (``bash .ci/run``) in a clean clone of 154dac1 with an empty HOME,
  beside the sign-off run above: exit 0 in 970 s (16.2 minutes; the early
  run's exceptions check 317 s), against about 31 minutes before. The
  controller bench passed (240 capture sequences, 4,000 checks) and caught
  its planted fault.
* On the routed layout the audits are slow for another reason: each of the
  three modes took 42 to 44 minutes there (run of 154dac1), the shift mode
  no longer the longest.
