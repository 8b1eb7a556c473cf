Core reset sweep and the next-cycle assertions
==============================================

A sweep of the core reset over 264 consecutive cycles of an occasion, each cut in an occasion of its own, fired two next-cycle assertions of the RTL in the simulator, although every report stayed right:

.. list-table::
   :header-rows: 1

   * - Reset, cycles after the first cut
     - Assertion that fired
   * - 38, 231
     - ``matched list head not replaced in the next cycle`` (list head)
   * - 135
     - ``head beat not followed by bin 0`` (combine)

Each fired at the first edge of the gated clock in the next occasion.
Both checks were written as ``A |=> B`` with ``disable iff (!rst_n)``, and the simulator keeps an attempt that started in the cycle before the reset and judges it at the next edge of its clock.
Behind a clock gate that edge comes only after the reset has ended, so the disable no longer covers it.

Fix (commit 495838d, assertions only): each check now reads a flag that is set from the antecedent and cleared by the asynchronous reset, as ``flag |-> B``.
Synthesis removes the flags, which nothing else reads, and the property is otherwise the same.

The committed ``core_reset`` run now cuts at 37 to 39, 134 to 136 and 230 to 232 cycles after the first cut, and ``+reset_sweep=264`` repeats the whole sweep.
With the fix the whole sweep passes (``BENCH PASS``, 9 s of run time), and the reports of the rerun occasion equal the model's.
Each rewritten check was seen to fail on a bad input in a scratch copy: the list head's refill condition changed so that a matched head is not replaced stopped ten of the twelve runs on ``matched list head not replaced in the next cycle``, and a partition holding its head beat for a second cycle stopped ``core_reset`` on ``head beat not followed by bin 0`` (with the partition's own check of the same stream taken out of that copy, since it fires first).

The sweep varied only the cycle of the reset, at one phase of the clock (0.37 of a period). Other phases were not tried.

Reset synchronizer mutant
-------------------------

The top's mutant ``test_mode ? rst_n : released`` stuck at 1 in the core reset synchronizer had survived.
It releases every core flop on the first ``clk`` edge after ``rst_n`` rises instead of the third.
In an idle core the only visible effect is the ring node's core-ready flag, which then crosses into the ring domain two core cycles earlier.
The ``core_reset`` run now releases the reset on a falling ``clk`` edge placed so that a ``ring_clk`` edge lies between the first and third rising ``clk`` edges, and checks the interface description's rule: a frame whose eighth byte arrives on the first or second ring edge after the core leaves reset is answered Busy, and one on the third edge is served.
The mutant is now caught by ``core_reset``.
The run record of the first full pass explained this survivor through the twiddle unit's stopped clock, which was not the mechanism.

Register run
------------

The ``registers`` run already read every reset value and wrote all ones, ``5A5A5A5A``, its complement and the reset values to every RW register.
It now also walks a single one through the low 16 bits of each RW register, writes every unmapped address (each must answer Error, and every register is read back at its reset value afterwards), and clears the ``STATUS`` bits one at a time.

Figures
-------

Sign-off function checks on the changed bench (``--only lock,design,bench,coverage`` and ``--only mutants``), run before the cuts at 134 to 136 were added:

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Bench, simulated time of all runs
     - 3.38 s
     - 5.34 s (2.62 s before)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.4%
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 18 of 20 (17 before)
