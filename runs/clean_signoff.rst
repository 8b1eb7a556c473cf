Clean make signoff at RTL freeze
================================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit d7197be, with ``build/`` linked to an empty folder, on 15 cores (2026-12-22, 105 minutes).
This is the first whole ``make signoff`` that passed end to end, and the first with the outline goals of RTL freeze in the limits.
Commit d7197be holds the RTL of f32f702, the ECO fix of 1a6a7bb and the new goals.

What ran
--------

The partition was synthesized, laid out to GDS and judged twice by the sign-off command, with an ECO round on the first run's parasitics between.
The top followed the same way against the routed partition's views, then came ``make own-checks`` and ``make handoff``.
The figures below are from the final run of each level, and excerpts are in ``signoff_ginan_antenna.txt`` and ``signoff_ginan_prd.txt``.

The top's first run (timing and layout only) failed, as it did in earlier builds, and the ECO round mended it::

    fail setup/func/slow_1p08V_125C: -0.35971 ns (at least 0), u_combine.queue_read[1]$_DFFE_PP0P_/Q to u_thresholds.drop_held[11]$_DFFE_PP_/D; 10 of 9284 endpoints miss, by 2.046 ns in all
    fail setup/shift/slow_1p08V_125C: -0.23416 ns (at least 0), u_ring_node.core_address[6]$_DFFE_PP_/Q to u_register_file.core_read_data[11]$_DFF_PP0_/D; 3 of 9282 endpoints miss, by 0.2651 ns in all
    fail slew/func/slow_1p08V_125C: 5 pins over; worst ant_data[60]$_DFF_P_/SCE 2.635 ns (at most 2.507), ant_data[61]$_DFF_P_/SCE 2.635 ns (at most 2.507)

The second round started from the database that the first run judged, which is the fix of 1a6a7bb, and the reset tree miss of the 7bd83ca build did not come back.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Verdict
     - ``SIGNOFF PASS ginan_antenna: 29 passed``
     - ``SIGNOFF PASS ginan_prd: 30 passed``
   * - Setup WNS, ``func`` at slow (ns)
     - 0.493
     - 0.100
   * - Setup WNS, ``shift`` at slow (ns)
     - 21.638
     - 0.220
   * - Hold WNS at fast, ``func`` and ``shift`` (ns)
     - 0.097, 0.098
     - 0.103, 0.098
   * - Cells, synthesized and placed
     - 32,944 and 38,058
     - 20,530 and 26,187
   * - Standard-cell area (um2)
     - 656,288
     - 482,244
   * - Die (um)
     - 1,717.44 x 899.64 (1,545,078 um2, goal at most 1,545,100)
     - 2,029.92 x 3,666.60 (7,442,905 um2, goal at most 7,443,000), aspect 1.806 (goal 1.75 to 1.85)
   * - Static IR drop
     - 0.064%
     - 0.140%
   * - Power, typical corner, ``workload`` run (mW)
     - 68.96
     - 303.97, the four partitions included
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.4%
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20
   * - Router violations, DRC markers, LVS
     - 0, 0, clean (with the kit's extra DRC rules)
     - 0, 0, clean (extra DRC rules left out above 10,000 cells, as at a release)

The partition's timing matches the f32f702 build to within 0.2 ps, since its inputs did not change.
The top's ECO rounds took a different path from the step-by-step build, so its setup WNS is 0.100 ns against 0.134 ns there.

Own checks, all passed, and each bad-input run failed as it must:

- Floorplan check at both levels.
- sky130 mapping: 117,599 instances, none unmapped.
- Scan shift: 20 chains, 26,094 flops at the top, 4 chains and 5,403 flops in the partition.
- Four-state reset: 8 control outputs known for 512 cycles after the release.
- Flat timing: setup 0.100 ns (``func``) and 0.220 ns (``shift``) at slow, hold 0.098 ns at fast in both modes.
- Gated flops: 99.0% in the partition, 92.1% over the whole chip, 58.9% of the top's own flops.
- Grid current density: at most 0.134 of the limit on ``VDD`` and 0.125 on ``VSS`` (Metal1 rails).
- Idle power: 19.9 mW against 285.6 mW, 6.97%.
- sky130 against routed IHP: 9 reports at the same cycles, equal to the model's.

``make handoff`` completed and wrote the views of both levels.
``runs/signoff.csv`` was renewed from these two final runs, so that the record check of a later run compares against them.

Not run here: the kit's extra DRC rules on the flat top, and anything at a release, which comes next.
