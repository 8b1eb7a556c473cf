Release 1.3.1
=============

Run: ``make release THREADS=8`` in a fresh clone of commit 91dec95, with ``build/`` linked to an empty folder, on 15 cores (2026-12-24, started 06:08).
Release 1.3.1 makes end report bit 38 the refused-arm flag, as a metal-only ECO on release 1.3's routed top (``eco2.rst``).
A trial of the own checks at commit 12d27f6 had shown that the root-gate and activity runs found no case file in the patched tree, because they started inside it.
Commit ed3a5d8 starts them in the project's root and changes nothing else, and the clone was advanced to it while the partition was being signed off, before any own check ran.
Every layout stage, sign-off run and the hand-off therefore ran with the scripts of 91dec95, which equal those of ed3a5d8, and the hand-off manifest names ed3a5d8.
Release 1.3.1 is commit ed3a5d8.

Verdicts
--------

- ``SIGNOFF PASS ginan_antenna: 30 passed`` with ``--release`` (excerpt ``release_1_3_1_ginan_antenna.txt``), on a partition byte for byte release 1.3's (``final.def`` ``90459654…``), with ``power_mw`` 65.662 mW against its 67.3 mW goal.
- Release 1.3's routed top, rebuilt with its ECO round on the parasitics of a first run (``SIGNOFF PARTIAL ginan_prd``, timing and layout only), came out with release 1.3's ``final.def`` checksum ``4d5f64c7…``, which the ECO stage checks before it starts.
- The ECO stage gave the same ``final.def`` as the development run (``bf3db281…``), and the same spares and taps.
- ``SIGNOFF PASS ginan_prd_eco2: 33 passed; not applicable: rebuilt`` with ``--release`` (excerpt ``release_1_3_1_ginan_prd_eco2.txt``): frozen 12 of 12 with the one listed clock sink, goals 12 of 12 (``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0, ``nets_rerouted`` 15, ``bench_arm_refused_reports`` 12, ``power_mw`` 279.899 mW), faults 1 of 1 (release 1.3's RTL fails the patched testbench), record 31 of 31 against the development run's figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - ECO'd top (release 1.3 in brackets)
   * - Setup WNS at slow, ``func`` and ``shift`` (ns)
     - 0.850, 21.728
     - 0.185 (0.183), 0.208
   * - Hold WNS at fast, ``func`` and ``shift`` (ns)
     - 0.091, 0.091
     - 0.108, 0.108
   * - Cells, synthesized and placed (spares included)
     - 33,545 and 39,605
     - 19,623 (19,621) and 27,133
   * - ``power_mw`` (sign-off, typical, workload run)
     - 65.662
     - 279.899 (279.890)
   * - Static IR drop, VDD
     - 0.060%
     - 0.260%
   * - Mutants caught
     - 27 of 30, 16 of 20
     - 27 of 30, 18 of 20 (19 of 20)

Hand-off
--------

``make handoff`` wrote the views of the partition and of the ECO'd top, and its manifest gives ``SIGNOFF PASS with --release of ginan_antenna`` and ``SIGNOFF PASS with --release of ginan_prd_eco2`` on the handed GDS, each LEF with release 1.1's outline and pins (143 and 204 pins; ``release_1_3_1_manifest.txt``).
The top's handed SDCs come from the ECO's constraints, with release 1.3's lines in place of their source line and a max fanout of 8.

Own checks
----------

``make own-checks`` ran every check on the partition and the ECO'd top, and every bad-input run failed as it must, the spare check's three new ones included (a used spare missing from the list, a listed spare still on its ties, an unlisted net at 8 loads).
The spare check gave ``SPARE CELLS PASS ginan_prd: 40 complete groups of 40, 600 spare cells, share 2.04%, distance 228.7 um, 0 nets at 8 loads or more, 5 used spares and 0 listed nets at 8 loads``, the gated-flops check 90.3% of the top's own flops (4,050 of 4,483, the used spare flop counted), 98.9% of the partition's and 97.5% of the chip's, and the idle check ``IDLE POWER PASS 2.71% of full load, 7.086 mW``.
The scan check shifted all 20 top chains, the one through the used spare flop included, the four-state reset check found its 8 control outputs known, and the sky130 reference of the patched RTL gave the same reports at the same cycles as the ECO'd top on ``collisions``, ``late_error`` and ``refused_arm``.
Flat timing gave setup WNS 0.185 ns at slow and hold WNS 0.076 ns at fast (``shift``, into the core reset's synchronizer, as at release 1.3), with the used spare flop timed and the 319 free ones set apart.

``make check-views`` failed as at release 1.3: the ECO'd top's slow model gives the same 30 early clock-to-output arcs of ``rpt_data`` at a clock-port transition of 0.174 ns, 5.0 to 6.2 ps before the timing run on sign-off's parasitics, against the check's 5 ps.
The miss stands in ``tb/pending`` under ``check_views`` (``views_writer.rst``), so ``make release`` exited 2 after 115 minutes, on ``make signoff failed: own-checks``.
Both levels are signed off by the sign-off command with the release bars, and the release is handed with this one own check open.
