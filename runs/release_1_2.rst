Release 1.2
===========

Run: ``make release THREADS=8`` in a fresh clone of commit 5e3279b, with ``build/`` linked to an empty folder, on 15 cores (2026-12-23, started 17:39).
The pending list held no item of the sign-off command.
Release 1.2 is built from RTL at both levels with the clock gates of the power recovery (``power_recovery.rst``), and its layouts have the ``final.def`` checksums of the run of c0919ca that recorded ``signoff.csv`` (partition ``61b20997…``, top ``0f0a9dd8…``).

Verdicts
--------

- ``SIGNOFF PASS ginan_antenna: 30 passed`` with ``--release`` (excerpt ``release_1_2_ginan_antenna.txt``), with the goal ``power_mw`` at most 67.3 mW met at 65.546 mW.
- ``SIGNOFF PASS ginan_prd: 31 passed`` with ``--release`` (excerpt ``release_1_2_ginan_prd.txt``), with the goal ``power_mw`` at most 286.8 mW met at 279.435 mW.
- The record check of each level passed against ``signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS at slow, ``func`` and ``shift`` (ns)
     - 0.848, 21.510
     - 0.217, 0.217
   * - Hold WNS at fast, ``func`` and ``shift`` (ns)
     - 0.097, 0.097
     - 0.099, 0.092 (removal of ``ring_rst_n``)
   * - Cells, synthesized and placed
     - 33,049 and 38,789
     - 19,243 and 25,119
   * - ``power_mw`` (sign-off, typical, workload run)
     - 65.546
     - 279.435
   * - Static IR drop, VDD
     - 0.057%
     - 0.259%

Hand-off
--------

``make handoff`` wrote the views of both levels, and its manifest gives ``SIGNOFF PASS with --release`` on the handed GDS of each level and finds each level's LEF with release 1.1's outline and pins (143 pins of the partition, 204 of the top; ``release_1_2_manifest.txt``).

Own checks
----------

``make own-checks`` passed every check (floorplan, sky130 mapping, scan shift, four-state reset, flat timing, gated flops, current density, idle power, power breakdown, sky130 comparison, root clock gates, supply pins, handed SDCs, handed views), and every bad-input run failed as it must.
The idle check gave ``IDLE POWER PASS 2.65% of full load, 6.924 mW``, and the gated-flops check 90.3% of the top's own flops.
``make release`` exited 0.
