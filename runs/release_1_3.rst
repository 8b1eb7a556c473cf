Release 1.3
===========

Run: ``make release THREADS=8`` in a fresh clone of commit f3409d7, with ``build/`` linked to an empty folder, on 15 cores (2026-12-23, started 23:56).
Release 1.3 adds spare groups to both levels and keeps one load free on every net (``spare_cells.rst``), with release 1.2's RTL, testbench and cases locked.
A first ``make release`` of commit d9314ce was stopped after its partition's sign-off passed, because the own checks of the trial run had shown that its power breakdown would stop on the spare flops; commit f3409d7 mends that check and changes no layout.

Verdicts
--------

- ``SIGNOFF PASS ginan_antenna: 30 passed`` with ``--release`` (excerpt ``release_1_3_ginan_antenna.txt``), with the goal ``power_mw`` at most 67.3 mW met at 65.662 mW and ``timing.max_fanout`` = 7 held (worst fanout 7).
- ``SIGNOFF PASS ginan_prd: 31 passed`` with ``--release`` (excerpt ``release_1_3_ginan_prd.txt``), with the goal ``power_mw`` at most 286.8 mW met at 279.890 mW and the same fanout bound.
- The record check of each level passed against ``signoff.csv``, which the run of 9f5b8f8 wrote, and the layouts have that run's ``final.def`` checksums (partition ``90459654…``, top ``4d5f64c7…``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS at slow, ``func`` and ``shift`` (ns)
     - 0.850, 21.728
     - 0.183, 0.208
   * - Hold WNS at fast, ``func`` and ``shift`` (ns)
     - 0.091, 0.091
     - 0.108, 0.108
   * - Cells, synthesized and placed (spares included)
     - 33,545 and 39,605
     - 19,621 and 27,133
   * - ``power_mw`` (sign-off, typical, workload run)
     - 65.662
     - 279.890
   * - Static IR drop, VDD
     - 0.060%
     - 0.260%

Hand-off
--------

``make handoff`` wrote the views of both levels, and its manifest gives ``SIGNOFF PASS with --release`` on the handed GDS of each level and finds each level's LEF with release 1.1's outline and pins (143 pins of the partition, 204 of the top; ``release_1_3_manifest.txt``).
The handed SDCs carry the max fanout of 7 of the constraints.

Own checks
----------

``make own-checks`` passed every check but one, and every bad-input run failed as it must, the new ones included (the flow's constraint check, the floorplan check, the scan check, gated flops, flat timing and the spare check on their bad inputs).
The spare check gave ``SPARE CELLS PASS ginan_antenna: 30 complete groups of 30, 450 spare cells, share 1.12%, distance 225.1 um, 0 nets at 8 loads or more`` and ``SPARE CELLS PASS ginan_prd: 40 complete groups of 40, 600 spare cells, share 2.04%, distance 228.7 um, 0 nets at 8 loads or more``.
The idle check gave ``IDLE POWER PASS 2.71% of full load, 7.086 mW``, the gated-flops check 90.3% of the top's own flops with the spare flops set apart, and the power breakdown passed with the spares in a row of their own.

``make check-views`` failed, as in the run of 9f5b8f8: the top's slow timing model gives 30 early clock-to-output arcs of ``rpt_data``, at a clock-port transition of 0.174 ns, 5.0 to 6.2 ps before the timing run on sign-off's parasitics, against the check's 5 ps.
The miss stands in ``tb/pending`` under ``check_views`` (``spare_cells.rst``; its cause and the trials that did not mend it in ``views_writer.rst``), so ``make release`` exited 2 after 120 minutes, on ``make signoff failed: own-checks``.
Both levels are signed off by the sign-off command with the release bars, and the release is handed with this one own check open.
