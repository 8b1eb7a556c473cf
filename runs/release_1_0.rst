Release 1.0
===========

Run: ``make release THREADS=8`` in a fresh clone of commit 3129cbc, with ``build/`` linked to an empty folder, on 15 cores (2026-12-22, 86 minutes, exit 0).
``make release`` is ``make signoff`` with the sign-off command's ``--release`` on the final run of each level, where nothing may be open.
The pending list was empty.
Commit 3129cbc holds the frozen RTL with the rewritten next-cycle assertions (495838d), the testbench of ``reset_sweep.rst``, and the records of the clean run.

Verdicts
--------

- ``SIGNOFF PASS ginan_antenna: 30 passed`` with ``--release`` (excerpt ``release_ginan_antenna.txt``).
- ``SIGNOFF PASS ginan_prd: 31 passed`` with ``--release``, its levels check naming the partition's run of the same build (excerpt ``release_ginan_prd.txt``).
- The record check of each level compared its figures with those of the clean run in ``signoff.csv`` and passed.
- ``make own-checks`` passed, with every bad-input run failing as it must.
- ``make handoff`` wrote the views of both levels, and its manifest gives ``SIGNOFF PASS with --release on this GDS`` at both levels (``release_manifest.txt``, a copy of ``build/handoff/MANIFEST`` written by ``scripts/handoff_manifest.py``).

At a release of over 10,000 cells the sign-off command leaves out the kit's extra DRC rules, at the partition too, so the partition's extra rules were run last by the clean run of commit d7197be, on the same partition layout.

The top's first run (timing and layout only, before the ECO round) failed as in earlier builds, and the round mended it::

    fail setup/func/slow_1p08V_125C: -0.27613 ns (at least 0), u_ring_node.core_address[1]$_DFFE_PP_/Q to u_register_file.core_read_data[6]$_DFF_PP0_/D; 2 of 9284 endpoints miss, by 0.3223 ns in all
    fail setup/shift/slow_1p08V_125C: -0.27606 ns (at least 0), u_ring_node.core_address[1]$_DFFE_PP_/Q to u_register_file.core_read_data[6]$_DFF_PP0_/D; 2 of 9282 endpoints miss, by 0.3222 ns in all

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS at slow, ``func`` and ``shift`` (ns)
     - 0.493, 21.638
     - 0.127, 0.127
   * - Hold WNS at fast, ``func`` and ``shift`` (ns)
     - 0.097, 0.098
     - 0.107, 0.093
   * - Cells, synthesized and placed
     - 32,944 and 38,058
     - 20,532 and 26,307
   * - Standard-cell area (um2)
     - 656,288
     - 482,418
   * - Die (um)
     - 1,717.44 x 899.64
     - 2,029.92 x 3,666.60, aspect 1.806
   * - Static IR drop, worst rail
     - 0.064%
     - 0.108%
   * - Power, typical corner, ``workload`` run (mW)
     - 68.96
     - 303.85, the four partitions included
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.4%
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 18 of 20
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean

The top synthesizes to 20,532 cells against 20,530 at d7197be.
The assertion flags are removed by synthesis, and the rewritten module text moved the logic mapping by one gate and one buffer; the sign-off equivalence check passed on the new netlist.

Own checks:

- Flat timing: setup 0.127 ns at slow in both modes, hold 0.098 ns (``func``) and 0.093 ns (``shift``) at fast.
- Scan shift: 20 chains and 26,094 flops; partition chains of 1,350 and 1,351 flops, top chains of 1,429, 1,431 and 1,431, ring chain of 191.
- Four-state reset: 8 control outputs known for 512 cycles after the release.
- Gated flops: 99.0% in the partition, 92.1% over the whole chip.
- Grid current density: at most 0.134 of the limit (Metal1 rails).
- Idle power: 19.9 mW against 285.5 mW, 6.97%.
- sky130 mapping: 117,600 instances, none unmapped; sky130 against routed IHP: 9 reports at the same cycles, equal to the model's.

Clock insertion delay of the top, from ``make handoff`` on sign-off's parasitics: ``clk`` at the top's registers 2.579 to 2.872 ns at slow and 1.123 to 1.202 ns at fast, ``ring_clk`` 0.743 to 0.762 ns and 0.307 to 0.321 ns.

Not in this run
---------------

The root clock gate check (``make check-root-gates``) joined the own checks after this commit, at 7d69275, and was run there on its own: it passed, and its bad-input twin failed as it must (``surviving_mutants.rst``).
It reads only the RTL and the testbench, which did not change between the two commits.
