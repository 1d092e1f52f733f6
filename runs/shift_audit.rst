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

``constraints/shift.sdc`` takes the functional inputs' delays off the
scan clock, gives them the same delays (0 and 2.5 ns) from the virtual
clock ``unsampled``, and sets the false path from that clock. The proof of
the exception is unchanged: ``make check-inputs`` fails unless every
endpoint of these ports is a scan flip-flop's D pin. The flow reads the
same paths as before, so the layout should not change; the clean sign-off
run of the change says whether it did (see the runs table).
