Release 1.0.1
=============

Run: ``make release THREADS=8`` in a fresh clone of commit 9fa5a0e, with ``build/`` linked to an empty folder, on 15 cores (2026-12-23, 104 minutes, exit 0).
The pending list was empty.
Release 1.0.1 corrects release 1.0's hand-off (design review, cases H1 to H5) with the RTL still frozen: only the combine's bin-order assertion changed, which moved the top's netlist by two cells, so the top was laid out again.
The partition's layout is the one of commit 1ddbb01, rebuilt unchanged (same ``final.def`` checksum).

Verdicts
--------

- ``SIGNOFF PASS ginan_antenna: 30 passed`` with ``--release`` (excerpt ``release_1_0_1_ginan_antenna.txt``).
- ``SIGNOFF PASS ginan_prd: 31 passed`` with ``--release``, its levels check naming the partition's run of the same build (excerpt ``release_1_0_1_ginan_prd.txt``).
- The record check of each level compared its figures with ``signoff.csv``, recorded from the final runs of commit 6c64c48's layouts, and passed. The layouts of both runs have the same ``final.def`` checksums.
- ``make handoff`` wrote the views of both levels, and its manifest gives ``SIGNOFF PASS with --release on this GDS`` at both levels (``release_1_0_1_manifest.txt``).
- ``make own-checks`` passed, with the three new checks (supply pins, handed SDCs, handed views), and every bad-input run failed as it must.

At a release of over 10,000 cells the sign-off command leaves out the kit's extra DRC rules (590 rules ran at each level).
The partition's run of commit 6c64c48 that recorded its figures ran all 862 rules on the same partition layout and passed.

Unlike every earlier build, the top's first sign-off run (timing and layout, before the sign-off ECO round) passed, with setup 0.1536 ns at slow and hold 0.0934 ns at fast, as the flow's final database had read them (``flow_timing.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Release 1.0
   * - Setup WNS at slow, ``func`` and ``shift`` (ns)
     - 0.835, 21.802
     - 0.154, 0.154
     - 0.493, 21.638; 0.127, 0.127
   * - Hold WNS at fast, ``func`` and ``shift`` (ns)
     - 0.082, 0.082
     - 0.093, 0.093
     - 0.097, 0.098; 0.107, 0.093
   * - Cells, synthesized and placed
     - 32,944 and 37,958
     - 20,530 and 26,797
     - 32,944 and 38,058; 20,532 and 26,307
   * - Standard-cell area (um2)
     - 656,120
     - 484,131
     - 656,288; 482,418
   * - Die (um)
     - 1,717.44 x 899.64
     - 2,029.92 x 3,666.60, aspect 1.806
     - the same
   * - Static IR drop, worst rail
     - 0.063%
     - 0.272%, fed at the strap ends
     - 0.064%; 0.108% with ideal straps
   * - Power, typical corner, ``workload`` run (mW)
     - 68.79
     - 301.94, the four partitions included
     - 68.96; 303.85
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.5%
     - 100%, 100%; 100%, 99.4%
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 18 of 20
     - the same
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
     - the same

Own checks
----------

- Flat timing: setup 0.154 ns at slow in both modes. Hold 0.151 ns at slow and 0.033 ns at fast, on the scan input ``scan_in[17]`` into the report queue, because the flat session counts port budgets from the mean arrival over every register, the partitions' included, and their registers sit earlier in the tree than the top's (release 1.0: 0.098 ns).
- Scan shift: 20 chains and 26,094 flops, each back after exactly its length. Four-state reset: 8 control outputs known for 512 cycles after the release.
- Gated flops: 99.0% in the partition, 92.1% over the whole chip.
- Grid current density: at most 0.256 of the limit (the top's Metal1 rails). The TopMetal2 straps, fed at their ends, reach 0.087 of theirs.
- Idle power: 18.0 mW against 281.8 mW, 6.39%.
- sky130 mapping: none unmapped; sky130 against routed IHP: 9 reports at the same cycles (last at cycle 18,632), equal to the model's.
- Root clock gates: pass on the RTL.
- Supply pins: 72 ``VDD`` and 73 ``VSS`` straps, each with a pin on both edges of the handed LEF.
- Handed SDCs: every level, mode and corner within 0.05 ps of sign-off's setup and hold WNS (tolerance 2 ps).
- Handed views: every port arc of the top's three Liberty models within its tolerance. The closest to its bound was the early clock to output at the slow corner with 0.174 ns of transition, -4.9 ps against -5 ps, on ``scan_out[12]``. Both levels' LEF pins matched their GDS.

Clock insertion delay of the top, from ``make handoff`` on sign-off's parasitics: ``clk`` at the top's registers 1.931 to 2.253 ns at slow (mean 2.168) and 0.828 to 0.926 ns at fast (mean 0.890), ``ring_clk`` 0.567 to 0.599 ns and 0.234 to 0.247 ns.
The top's tree is about 0.6 ns shorter than release 1.0's (2.579 to 2.872 ns at slow), and the partitions' clock pins are reached 0.9 ns earlier. The tree was built again on the new layout, and the cause of the difference was not analysed.
