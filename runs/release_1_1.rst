Release 1.1
===========

Run: ``make release THREADS=8`` in a fresh clone of commit d369ac9, with ``build/`` linked to an empty folder, on 15 cores (2026-12-23, 113 minutes, exit 0).
The pending list was empty.
Release 1.1 is release 1.0.1 with its first functional ECO on the routed top (``eco1.rst``), and the hand-off SDCs written as plain SDC (``handoff_sdc.rst``).
The run rebuilt release 1.0.1 at both levels from the locked sources, with the same ``final.def`` checksums as release 1.0.1's run (top ``88938db5…``), and then the ECO, whose layout has the checksum of the ECO's development run (``c99fd876…``).

Verdicts
--------

- ``SIGNOFF PASS ginan_antenna: 30 passed`` with ``--release`` (excerpt ``release_1_1_ginan_antenna.txt``).
- ``SIGNOFF PASS ginan_prd: 31 passed`` with ``--release``: release 1.0.1's top, which stays buildable (excerpt ``release_1_1_ginan_prd.txt``).
- ``SIGNOFF PASS ginan_prd_eco1: 33 passed`` with ``--release``: the ECO's top against the fixed RTL, with its frozen check, goals and fault run (excerpt ``release_1_1_ginan_prd_eco1.txt``).
- The record check of each level passed against ``signoff.csv``.
- ``make handoff`` wrote the views of both levels, the top's from the ECO's database. Its manifest gives ``SIGNOFF PASS with --release of ginan_prd_eco1 on this GDS`` for the top, finds the partition's GDS, netlist, LEF and Liberty equal to release 1.0.1's manifest, and the top's LEF with release 1.0.1's outline and 204 pins (``release_1_1_manifest.txt``).
- ``make own-checks`` on the ECO's top passed, and every bad-input run failed as it must, the new ones included: the handed SDC with a Tcl variable, and release 1.0.1's top on the late-error case.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top after the ECO
     - Release 1.0.1's top
   * - Setup WNS at slow, ``func`` and ``shift`` (ns)
     - 0.835, 21.802
     - 0.154, 0.154
     - 0.154, 0.154
   * - Hold WNS at fast, ``func`` and ``shift`` (ns)
     - 0.082, 0.082
     - 0.093, 0.093
     - 0.093, 0.093
   * - Cells, synthesized and placed
     - 32,944 and 37,958
     - 20,586 (the fixed RTL's resynthesis, the equivalence reference) and 26,799
     - 20,530 and 26,797
   * - Standard-cell area (um2)
     - 656,120
     - 484,145
     - 484,131
   * - Static IR drop, worst rail
     - 0.063%
     - 0.272%
     - 0.272%
   * - Power, typical corner, ``workload`` run (mW)
     - 68.79
     - 301.94
     - 301.94
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.5%
     - 100%, 99.5%
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - ECO: cells added and resized, nets rerouted
     -
     - 2, 0, 9
     -
   * - End-window errors flagged (``end_window_errors``)
     -
     - 8 of 8
     -

Own checks
----------

All on the ECO's top, with the testbench files of the patched copy:

- Flat timing: setup 0.154 ns at slow in both modes, hold 0.151 ns at slow and 0.033 ns at fast, on ``scan_in[17]`` as at release 1.0.1.
- Scan shift: 20 chains and 26,094 flops, each back after exactly its length. Four-state reset: 8 control outputs known for 512 cycles after the release.
- Gated flops: 99.0% in the partition, 92.1% over the whole chip.
- Grid current density: at most 0.256 of the limit (the top's Metal1 rails).
- Idle power: 6.39% of full load.
- sky130 mapping: none unmapped in release 1.0.1's reference or in the patched sources'. sky130 against the routed IHP top: ``collisions`` 9 reports at the same cycles (last at cycle 18,632) and ``late_error`` 3 reports (last at cycle 9,414, with the input error flag), each equal to the model's. Release 1.0.1's top on ``late_error`` fails on bit 40, as it must.
- Root clock gates: pass on the patched RTL.
- Supply pins: 72 ``VDD`` and 73 ``VSS`` straps, each with a pin on both edges of the ECO's LEF.
- Handed SDCs: all twelve are plain SDC, and each gives sign-off's setup and hold WNS within 0.05 ps. The twin with one variable fails on that variable alone.
- Handed views: 1,588 arcs a corner within tolerance. The closest to its bound was again the early clock to output at the slow corner with 0.174 ns of transition, -4.93 ps against -5 ps, on ``scan_out[12]``. Both levels' LEF pins matched their GDS.

Clock insertion delay of the handed top, from ``make handoff``: ``clk`` at the top's registers 1.931 to 2.254 ns at slow (release 1.0.1: 2.253) and 0.828 to 0.926 ns at fast, unchanged.
