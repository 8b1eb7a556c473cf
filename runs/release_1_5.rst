Release 1.5
===========

Run: ``make release THREADS=8`` in a fresh clone of commit f7ce816, with ``build/`` linked to an empty folder, on 15 cores (2026-12-25, 02:03 to 04:06, 124 minutes).
Release 1.5 holds shares that complete shortly after the next opening, never opens a repetition in a half that is in use, and takes repetitions in the order in which they opened (``held_shares.rst``).
Its top layout keeps hold repair against the flat timing check's reference and moves cells that no longer serve the antenna ports out of the west strip (``flat_hold_strip.rst``).

Verdicts
--------

- Both final sign-off runs of the release run failed only their record checks, because both levels were laid out anew: ``SIGNOFF FAIL ginan_antenna: 29 passed; failed: record`` (routed wire length 1.3999e6 um against 1.3717e6 um recorded) and ``SIGNOFF FAIL ginan_prd: 29 passed; failed: levels, record`` (cell area, synthesized cells, timed endpoints and wire length of the larger top, and the partition's failed verdict). Excerpts ``release_1_5_ginan_antenna.txt`` and ``release_1_5_ginan_prd.txt``.
- The figures were recorded from this build with ``--record`` (the partition's routing check, commit 349d034, and the top's whole run, commit 2d2228c). Between the release run and the record, commit 06278d8 made the partition's bench play the start faults and the end window, as the top's does, and recorded its bench figures, and commit 00b12fa added test occasions. Neither changes a layout.
- The clone was then advanced to 2d2228c, and ``signoff run signoff/ginan_antenna.toml -j 8 --release`` on the same partition layout gave ``SIGNOFF PASS ginan_antenna: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (excerpt ``release_1_5_ginan_antenna_rerun.txt``).
- ``signoff run signoff/ginan_prd.toml -j 8 --release`` on the same top layout then gave ``SIGNOFF PASS ginan_prd: 31 passed; not applicable: frozen, rebuilt, faults`` (excerpt ``release_1_5_ginan_prd_rerun.txt``).
- ``make handoff`` at 2d2228c wrote the hand-off manifest again after both runs: both levels' verdicts on the handed GDS are ``SIGNOFF PASS`` with ``--release``, the top's LEF has release 1.1's outline and 204 pins, and the partition's LEF release 1.1's outline with 146 pins (``release_1_5_manifest.txt``).
- The passes do not come from one run, and a ``make release`` of the final commit, which builds the same layouts, has not been run.
- The layouts' ``final.def`` checksums are ``9271393a…`` (partition) and ``3242bd46…`` (top).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (release 1.4)
     - Top (release 1.4)
   * - Setup WNS at slow (ns)
     - 0.760 (0.775)
     - 0.332 (0.367)
   * - Hold WNS at fast (ns)
     - 0.096 (0.093)
     - 0.089 (0.071)
   * - Full-load power, typical corner (mW)
     - 65.70 (65.653)
     - 280.62 (280.13)
   * - Synthesized cells
     - 33,473 (33,603)
     - 20,032 (19,681)
   * - Routed wire length (um)
     - 1,399,900 (1,396,600)
     - 1,909,200 (1,955,600)
   * - Starting utilization
     - 52.3% (52.5%)
     - 50.2% (49.3%)
   * - Gated flops, own
     - 98.9%
     - 90.3% (90.8%), 97.4% over the whole chip
   * - Idle standard-cell power
     -
     - 7.299 mW, 2.78% of full load (7.420 mW)
   * - Current density, worst ratio to the DC limit
     - 0.159
     - 0.260 (0.290)

The scheduler's share state and the counters of its openings add about 350 cells to the top, which brings its starting utilization to 50.2%, above the specification's 50% for the first time in the outline frozen at RTL freeze.
The worst setup path of the top is the ring-to-core register read, as in release 1.4.

Own checks
----------

Every own check and every bad input passed: ``own checks of build/flow/ginan_prd passed``, with the floorplan, sky130 mapping, scan shift, four-state reset, flat timing, gated flops, current density, idle power, power breakdown, sky130 comparison, root gates, supply pins, handed SDCs, handed views, spares and the final top's floorplan, and the flow's constraint check and the hand-off manifest on bad inputs.

- Flat timing: setup WNS 0.372 ns at slow, hold WNS 0.192 ns at slow and 0.085 ns at fast, in ``func`` and ``shift`` (release 1.4: -0.098 ns hold at slow).
- The final top's floorplan check: every strip cell in the antenna port group serves the antenna ports or is a spare (release 1.4: 20 scan-enable buffers).
- The views check: 1,588 arcs of each corner within tolerance. The earliest clock-to-output arcs of the slow model are 4.19 ps before the timing run at the 0.174 ns clock transition, against the check's 5 ps (release 1.4: 5.09 ps). The model writer's tables are unchanged, so the margin is as thin as before (``views_writer.rst``).
- sky130 comparison: ``STREAMS EQUAL`` on ``collisions``, ``late_error``, ``refused_arm`` and ``start_faults``.
- Spares: 30 complete groups in the partition (1.12% of its cell area, 222.0 um farthest) and 40 at the top (2.00%, 228.7 um), no net at 8 loads.

The partition's DRC with the kit's extra rules passed in the release run's first sign-off round, on the layout before its last ECO round. On the final partition layout, ``signoff run signoff/ginan_antenna.toml --only drc`` without the release bars, which runs them, passed as well (``PASS drc 3 of 3 items passed``, 1,160 s).
