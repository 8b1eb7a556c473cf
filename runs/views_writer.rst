Model writer trials on the top's slow view
==========================================

Release 1.3's check of the hand-off views (``make check-views``) finds 30 earliest clock-to-output arcs of ``rpt_data`` in the top's slow timing model 5.0 to 6.2 ps before the timing run on sign-off's parasitics, at a clock-port transition of 0.174 ns, against the check's 5 ps (``release_1_3.rst``).
This record gives the cause, and the trials that wrote the model again to mend it.

Run
---

``make views-writer-trials`` on the build of release 1.3's ``make release`` (clean checkout of f3409d7, with that build's sign-off parasitics and its ``check-views`` timing run), from commit 6a485bc, on 2026-12-24: 1 min 34 s on 4 cores.
It writes the top's slow model again in the flow's own view session, one change a trial, and holds each with the views check's own comparison and tolerances to the views check's timing run.
The commands of each trial, and an excerpt of the run's summary, are in ``tools/README.rst`` ("Timing model writer"); the summary itself is ``build/checks/writer_trials/summary.txt``.
Release 1.2's model was written once more by hand in the same session on release 1.2's layouts rebuilt from 697d66a (the same final.def checksums as release 1.2), for the comparison below; that run is not a make target.

Cause
-----

The model writer takes the kit's slew points (0, 0.0186, 0.0966, 0.174, 0.3294 ns and up) and the port's own transition as the clock transition axis of each clock-to-output table, and keeps fewer points on some.
In release 1.3's slow model, 56 of the 211 tables on that axis have no 0.174 ns point (release 1.2's model: 9), so the views check reads them between 0.0966 and 0.3294 ns.

At ``rpt_data[47]``, rising, the worst arc:

.. list-table::
   :header-rows: 1

   * - Clock transition (ns)
     - Timing run on sign-off's parasitics (ns)
     - Model, earliest arc (ns)
     - Model, latest arc (ns)
   * - 0
     - 3.89843
     - 3.89578
     - 3.90168
   * - 0.0966
     - 3.94921
     - 3.94649
     - 3.95239
   * - 0.174
     - 3.98100
     - 3.97476 (between its points)
     - 3.98066 (between its points)
   * - 0.3294
     - 4.03432
     - 4.03152
     - 4.03742

- The delay is concave in the clock transition: the straight line between 0.0966 and 0.3294 ns falls 3.5 ps short of the timing run at 0.174 ns, and the writer's own timer, printed by the trial ``no_derate`` at the constraints' 0.020 pF, falls 3.4 ps short on the same line (4.06162, 4.09334 and 4.14665 ns).
- Both timers give one value for early and late on this path, but the model's earliest arc lies about 2.7 ps below the timing run at its points, and its latest about 3.2 ps above.
- The two add up to the 6.24 ps at 0.174 ns. The latest arc loses the same 3.4 ps, from +3.2 to -0.3 ps, inside its tolerance.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Why
     - Result
   * - The flow's session unchanged
     - Baseline
     - The handed model byte for byte; 30 failures, worst -6.24 ps
   * - The chip's 0.174 ns transition on every input in the constraints
     - An axis that follows the ports' transition would keep the point
     - The same model byte for byte
   * - The layout tool's sign-off aim switched off
     - Its early and late factors could part the earliest from the latest arcs
     - The same model byte for byte
   * - A gate's inputs timed one by one
     - Switching together could part them too
     - The same model byte for byte
   * - Derating off (diagnosis)
     - The check times clock to output without derating
     - The same clock-to-output arcs; the setup and hold arcs lose the constraints' derating (978 failures), so no candidate
   * - The other timer's model writer
     - Another writer might keep the whole axis
     - Its tables have a load axis only, no earliest arcs, and the check can't read the file (``line 98: expected ';', found 'is_macro_cell'``), so no candidate

Outcome
-------

No command of the view session sets the clock transition axis, and the writer has no option for it, so the model stays as the writer gives it.
The miss stays in ``tb/pending`` under ``check_views`` with the best figure of -6.24 ps, and the views check is unchanged.
The model's earliest arcs of these ports are early, the pessimistic side for a receiver's hold at the chip, and its latest arcs, which set the receiver's setup, are within -0.3 ps of the timing run.
Not tried: writing the model's tables from the project's own measurements, which would hand a model that no writer made.
