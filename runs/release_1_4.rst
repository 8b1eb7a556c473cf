Release 1.4
===========

Run: ``make release THREADS=8`` in a fresh clone of commit beea3bb, with ``build/`` linked to an empty folder, on 15 cores (2026-12-24, started 20:53).
Release 1.4 repairs the antennas' buffer halves and carries release 1.3.1's refused-arm flag in its RTL, with both levels laid out again (``buffer_halves.rst``).
A run of the same flow on commit cdd3736 (RTL and scripts equal to beea3bb's, an earlier testbench) had built the same layouts, and its own checks had shown that the power breakdown's unit map knew none of the repaired buffer's new registers.
Commit 1cfdda5 adds them to the map and changes only documents besides, and the clone was advanced to it while the top was being signed off, before the power breakdown ran.

Verdicts
--------

- ``SIGNOFF PASS ginan_antenna: 30 passed`` with ``--release`` (excerpt ``release_1_4_ginan_antenna.txt``), with ``power_mw`` 65.653 mW against its 67.3 mW goal. The first sign-off round, without the release bars, passed too, with the kit's extra DRC rules.
- ``SIGNOFF FAIL ginan_prd: 30 passed; failed: record`` with ``--release`` (excerpt ``release_1_4_ginan_prd.txt``). The record check found seven figures of the new testbench missing from ``runs/signoff.csv`` (the end-window figures and the refused-arm count) and ``bench_core_resets`` at 7 instead of 23, since the start-fault run, which follows the idle run, now prints the count of its own seven core resets last. The slack and wire-length figures had been renewed beforehand from the layout of cdd3736, the same as this one.
- The bench figures were then recorded from this build (``signoff run signoff/ginan_prd.toml --record --only bench``, commit d422cda), and ``signoff run signoff/ginan_prd.toml -j 6 --release`` on the same layout gave ``SIGNOFF PASS ginan_prd: 31 passed; not applicable: frozen, rebuilt, faults``, with its record check 31 of 31 (excerpt ``release_1_4_ginan_prd_rerun.txt``).
- The layouts' ``final.def`` checksums are ``2f065c2e…`` (partition) and ``55c94844…`` (top), equal to those of the run of cdd3736.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (release 1.3.1)
     - Top (release 1.3.1's ECO'd top)
   * - Setup WNS at slow (ns)
     - 0.775 (0.850)
     - 0.367 (0.185)
   * - Hold WNS at fast (ns)
     - 0.093 (0.091)
     - 0.071 (0.108)
   * - Full-load power, typical corner (mW)
     - 65.653 (65.662)
     - 280.13 (279.899)
   * - Synthesized cells
     - 33,603 (33,545)
     - 19,681 (19,623)
   * - Routed wire length (um)
     - 1,396,600
     - 1,955,600 (1,863,163 at release 1.3)
   * - Starting utilization
     - 52.5% (52.4%)
     - 49.3% (49.1%)
   * - Gated flops, own
     - 98.9%
     - 90.8% (90.3%), 97.5% over the whole chip
   * - Idle standard-cell power
     - 
     - 7.420 mW, 2.83% of full load (7.086 mW)

Both levels were placed and routed anew. The top's setup slack rose and its hold slack at the fast corner fell to 0.071 ns, on top of the 0.05 ns hold uncertainty. The paths behind either change were not compared with release 1.3.1's.

Own checks
----------

Every own check and bad input passed except these, which stand in ``tb/pending``:

- ``check-views``: the top's slow model has early ``rpt_data`` arcs, up to 5.09 ps against the check's 5 ps, as in releases 1.3 and 1.3.1.
- ``check-flat-timing``: hold -0.098 ns at the slow corner in ``func`` and ``shift``, on ``scan_in[17]`` into ``u_report_queue.entry[15][0]/SCD``. The flat session counts the port's minimum input delay from the mean clock arrival over every register (2.245 ns), and that register's clock arrives behind the report queue's gate at 2.887 ns. Sign-off's timing of the same port, from its reference register, gives 0.276 ns at slow.

::

    ginan_prd func slow: setup WNS 0.367 TNS 0.000, hold WNS -0.098 TNS -0.098 (ns)
    ginan_prd func fast: setup WNS 2.872 TNS 0.000, hold WNS 0.004 TNS 0.000 (ns)

- ``check-floorplan``: ``FAIL  antenna port group serves the antenna ports but for its spare cells (20 cells do not)``. The 20 are scan-enable buffers (``load_slew2672`` to ``load_slew2695``) that the layout's repair placed in the west strip's region group.

The power breakdown passed once its map held the buffer's new registers. The manifest's bad input crashed in the run of cdd3736 on a missing GDS beside its bad LEF. Commit 11a3e8f links the handed GDS beside it, and the release clone was advanced to that commit before the bad input ran.
Every bad input failed as it must, and the run ended with ``own checks of build/flow/ginan_prd failed: check-flat-timing check-views check-floorplan`` and ``make signoff failed: signoff-prd own-checks`` after 138 minutes (exit 2).

Not checked: the hand-off manifest of this run records the top's first, failed verdict, and it was not written again after the run that followed.
