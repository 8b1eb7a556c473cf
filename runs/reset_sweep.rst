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

The combine's check ``bins that do not start with bin 0`` had the same exposure through ``$past(bin_valid[0])``: behind the gated clock, the first edge after a core reset compares with the sample taken before it, so a stream that resumed without bin 0 after a reset would pass whenever a bin was valid before.
It now reads the flag ``bin_valid_before``, which holds ``bin_valid[0]`` of the previous edge and is cleared by the reset, as ``bin_valid[0] && !bin_first[0] |-> bin_valid_before`` (assertion change only).
The whole sweep passes with it, and so do ``workload``, ``collisions`` and ``list_full``, the runs that stream most bins through the combine::

    FIGURE core_resets 533
    FIGURE core_reset_shortest_ns 94.042
    FIGURE core_reset_longest_ns 94.042
    BENCH PASS

In a scratch copy, ``bin_valid`` of all four antennas was forced low at the top's port register for one edge of the datapath clock, 100 edges after a first bin of the ``workload`` run, and the check fired at the next bin::

    SCRATCH: bin_valid forced low at cycle 6295
    %Error: prd_combine.sv:214: Assertion failed in ginan_prd_tb.dut.u_combine: bins that do not start with bin 0

Synthesis of the top removes the flag as it removed the other two: the register count and every register name are unchanged.
The netlist still has two cells fewer, one gate and one buffer (38 um2). Its internal net numbers shift from early on, so the ``$past`` sample, which synthesis built and then dropped, most likely changed the order of the later steps (both runs with 4 threads):

.. list-table::
   :header-rows: 1

   * - Top synthesis
     - Cells
     - Without buffers
     - Registers
     - Area (um2)
   * - Before (``$past``)
     - 20,532
     - 19,192
     - 4,482
     - 362,953.0
   * - After (flag)
     - 20,530
     - 19,191
     - 4,482
     - 362,914.9

The partition does not contain the combine and was not synthesized again.
The sequential test's check ``survivor write not 8 cycles after its bin`` still uses ``$past(..., 4)`` on the gated clock and has the same exposure in the first four edges after a reset, where no survivor can be written. It was left as it is.

Reset synchronizer mutant
-------------------------

The top's mutant ``test_mode ? rst_n : released`` stuck at 1 in the core reset synchronizer had survived.
It releases every core flop on the first ``clk`` edge after ``rst_n`` rises instead of the third.
In an idle core the only visible effect is the ring node's core-ready flag, which then crosses into the ring domain two core cycles earlier.
The ``core_reset`` run now releases the reset on a falling ``clk`` edge placed so that a ``ring_clk`` edge lies between the first and third rising ``clk`` edges, and checks the interface description's rule: a frame whose eighth byte arrives on the first or second ring edge after the core leaves reset is answered Busy, and one on the third edge is served.
The mutant is now caught by ``core_reset``.
The run record of the first full pass explained this survivor through the twiddle unit's stopped clock, which was not the mechanism.

Shortest reset assertions
-------------------------

The specification gave no minimum low time for either reset, and the bench held each for many ring cycles.
Every flop with a reset in either domain is reset asynchronously, so the lengths come from the crossings alone.

A core reset reaches the ring node only through ``core_ready``, which the ring node takes through its own two-stage synchronizer on ``ring_clk``.
The interface description answers Busy on the first and second ring edges after the core leaves reset.
At the first of these the synchronizer's output is the flag as sampled two ring edges earlier, so the flag must be seen low on both ring edges before the core's release edge, whatever the phase of the two clocks.
The flag is low from the assertion of ``rst_n`` until the third ``clk`` edge after its release.
On the release 1.0 layout with sign-off's parasitics, these paths set how much of that time reaches the synchronizer:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow (ns)
     - Fast (ns)
   * - ``rst_n`` falls to the flag low at the synchronizer's input (reset tree of the top)
     - 4.69
     - 1.85
   * - ``rst_n`` rises to the core synchronizer's reset pin, plus recovery
     - 0.71
     - 0.29
   * - Flag's clock to output, to the synchronizer's input
     - 0.53
     - 0.22
   * - Low time lost at the synchronizer's input
     - 3.45
     - 1.34
   * - Setup of the synchronizer's first stage (its hold is negative)
     - 0.34
     - 0.13

The flag's low time is the assertion plus two ``clk`` periods (14.47 ns), less the loss, and it must cover two ring periods plus setup.
At the slow corner the assertion must be at least 100.34 + 3.45 - 14.47 = 89.3 ns, 12.35 cycles, so the minimum is 13 cycles (94.0 ns), with 4.7 ns to spare. At the fast corner 12 cycles are also 0.2 ns short.
A first estimate asked only that the synchronizer see the flag low once, which gives six cycles, and the phase sweep below shows that this is not enough for the first ring edge.

A ring reset needs no ``ring_clk`` edge.
Its synchronizer holds the ring node in reset until the third ring edge after the release, and a frame that began before then is dropped whole, since the strobe's previous level is sampled during the reset as well.
The node's request to the core then stays low for at least that long, far longer than the core's two-edge synchronizer needs, so a ring reset only has to reset the synchronizer's flops.
The minimum pulse width of their reset pins is 0.27 ns at the slow corner, at the 0.09 ns slew that the port buffers give, and the specification asks for 1 ns.
A shorter pulse cannot be shown in simulation without delays.

Phase sweep in a scratch copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch run wrote ``ROOT_15`` over the ring 2,000 times, each under a core reset of N cycles that started at a different time, so the ring edge that decided the frame swept from 70 ns after the assertion to the fifth edge after the core left reset, at every phase of ``clk``.
Each answer was judged by the interface description's rule (Busy up to the second ring edge after the core leaves reset, Done from the third).
For the slow corner, the fall of the flag at the synchronizer's input was delayed by 3.79 ns (the loss plus setup).

.. list-table::
   :header-rows: 1

   * - ``rst_n`` low
     - Model
     - Answers against the rule
     - Resets the ring node never saw
   * - 3 cycles
     - RTL
     - 334 (Done on edges 1 and 2)
     - 452
   * - 4 cycles
     - RTL
     - 321 (Done on edges 1 and 2)
     - 125
   * - 5 cycles
     - RTL
     - 309 (Done on edge 1)
     - 0
   * - 6 cycles
     - RTL
     - 298 (Done on edge 1)
     - 0
   * - 11 cycles
     - RTL
     - 19 (Done on edge 1)
     - 0
   * - 12 cycles
     - RTL
     - 0
     - 0
   * - 12 cycles
     - Slow corner
     - 5 (Done on edge 1)
     - 0
   * - 13 cycles
     - RTL and slow corner
     - 0
     - 0

One such line::

    RULE BROKEN: 12-cycle reset, frame decided on ring edge 1 after the core left reset answered 01, ring edge 49.897 ns before the core's release edge

Below the minimum, a frame decided on the first ring edge after the core leaves reset is served, and a write takes effect, where the interface description answers Busy.
Below five cycles the ring node can miss the reset altogether, and a frame on the second edge is served too.
A frame decided while the core is in reset is answered Busy whatever the length, because the core's request synchronizer is held high and never sees the request rise. The sweep reached such frames only from 11 cycles up, and all were Busy.

Bench
~~~~~

Every reset after power-on in ``core_reset`` and ``ring_reset`` is now exactly the minimum, and the bench fails on a shorter one. The core reset lasts 13 periods of the simulated clock, which the 1 ps resolution makes 7.234 ns.
``core_reset`` puts four 13-cycle resets over the ring edge that takes the eighth byte of a frame (reads of ``ID`` and ``STATUS``, a write of ``ROOTS``, and a frame for another node), the first while bins are processed and reports are queued, and then one released under a write on the first ring edge after the core leaves reset.
Each cut of the sweep is a 13-cycle reset, followed by a second one released under its frame.
``ring_reset`` pulses ``ring_rst_n`` for 1 ns three times: after the seventh byte of a write frame, just before the first byte of another, whose first two bytes arrive while the node is held in reset and whose tail must leave as idle bytes, and while a write crosses to the core.
A read is still served from the first ring cycle after the first pulse.
The ring monitor now sees a reset that falls between two ring edges, and expects the tail of a frame cut by a ring reset to leave as idle bytes.

With these times all twelve runs pass (``make bench``), with 9.5 s for the whole sweep::

    PASS test=core_reset (0.9 s) FIGURE core_resets 23 FIGURE core_reset_shortest_ns 94.042 FIGURE core_reset_longest_ns 94.042
    PASS test=ring_reset (0.1 s) FIGURE ring_resets 3 FIGURE ring_reset_shortest_ns 1.000 FIGURE ring_reset_longest_ns 1.000
    12 passed, 0 failed

The sign-off command's checks of the top's function pass too: bench and coverage with 100% of lines and 99.5% of branches (``--only design,bench,coverage``), and mutants with 29 of 30 and 18 of 20 in control (``--only mutants``), the same draw and verdicts as at release 1.0. The partition's bench, which is the same testbench, passes as well, with 100% of lines and branches and 29 of 30 and 16 of 20 mutants, again the verdicts of release 1.0.

In the scratch copy, the core synchronizer bypassed (the mutant above) failed ``core_reset`` with ``read of register 00 on ring edge 2 after the core reset answered status 01, data 47500100, expected Busy``, and the strobe's previous level reset with the ring node failed ``ring_reset`` with ``ring frame bit 1 leaves at edge 970, 12 edges after it came in as 1 in the tail of a frame cut by a ring reset``.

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
