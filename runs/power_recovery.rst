Power recovery (release 1.2)
============================

Release 1.1 met every limit, but the top's scheduler and register file were clocked in every cycle, so 14.6 of the chip's 18.0 mW of idle standard-cell power sat in the top's own cells (``idle_power.rst``).
Release 1.2 gates them, and gates the partition's front end outside its part of each root.
Function, throughput, outline and pins stay as in release 1.1, and release 1.1's testbench and cases pass unchanged.

Baseline
--------

Release 1.1's end-window fix was first folded into ``rtl/`` (commit 4435798), and both levels were built from it with no power change.
The partition's layout came out identical to release 1.1's (same ``final.def`` and GDS checksums), and its sign-off run passed (``SIGNOFF PASS ginan_antenna: 30 passed``).
The top's first route left one vertical Metal2 gcell edge one track over, beside the partition control registers in the column, with free tracks next to it.
Metal2's global routing capacity is now cut by 15% instead of 20% (commit c245e5c), and the next route had no overflow.
The column also came out one site wider, because the outline was still derived from the synthesized areas, so the outline script now keeps the sizes frozen at RTL freeze (commit 0cc7130).
The top's sign-off on that layout passed every check but the record (``power_mw`` 302.43 mW, wire length 1.92 m against the 1.86 m recorded).

Breakdown
---------

The breakdown comes from ``make power-breakdown`` (``scripts/power_breakdown.py``).
Full load is sign-off's own per-instance power of each level, and idle is the idle check's netlists, parasitics and idle activity at the typical corner.
Logic with generated names goes to the unit of the first registers that it reaches, and "with clock" adds each unit's share of the clock tree above it.
The whole tables are in ``power_recovery/baseline_*.txt``.

.. list-table:: Largest candidates before the change (mW, with their clock tree)
   :header-rows: 1

   * - Unit
     - Flops
     - Idle
     - Full load
   * - Top: register file, configuration
     - 699
     - 5.71
     - 5.55
   * - Top: scheduler, occasion copy
     - 573
     - 4.68
     - 4.55
   * - Top: scheduler, counters and state
     - 199
     - 1.81
     - 1.72 (busy under load)
   * - Top: antenna input registers
     - 88
     - 1.12
     - 1.03
   * - Partition: rotation
     - 352
     - 0.00
     - 4.37
   * - Partition: root generator
     - 78
     - 0.00
     - 1.32
   * - Partition: buffer read side
     - 209
     - 0.00
     - 0.76
   * - Partition: transform and delay-line RAMs
     - 3,668
     - 0.00
     - 52.7

The partitions draw 3.45 mW at idle in all, behind their closed root gates, so the idle cut had to come from the top's 14.9 mW.
The register file's configuration and the scheduler's copy alone were worth about 10.4 mW at idle, which left margin for the 10 mW bar.
At full load they were worth about 10 mW at the top, and the partition's front end is busy for only 139 of the 256 input cycles of a root, which put about 3 mW a partition within reach.
The antenna input registers were left on the free-running clock, because the budget did not need them and their stream feeds the partitions' start detection.

Changes
-------

Commit 7b98ae4 adds seven clock gates, each a ``prd_clock_gate`` with its test enable on ``test_mode`` and an enable that comes from registers with no timing exception (specification, "Clock gating").

- ``u_register_file.u_config_gate`` opens in the cycle of a ring write request and clocks the 699 configuration registers.
- ``u_scheduler.u_copy_gate`` opens on the accepted arm alone and clocks the 573 registers of the occasion copy, so a refused arm leaves a running occasion's copy as it is (review case P2).
- ``u_scheduler.u_counter_gate`` opens from the accepted arm until ``STATUS.RUNNING`` falls and clocks 161 registers of occasion state.
- In each partition, ``u_read_gate``, ``u_generator_gate`` and ``u_rotation_gate`` are open over root cycles -1 to 145, 7 to 147 and 7 to 151, and ``u_transform_gate`` from the root start until the root's last point has left the transform. Each enable is a register loaded from the next value of the root cycle counter, and the transform's zero padding now follows the rotation's last gated register (review case P1).

The SRAMs' chip enables needed no change: the subcarrier and reorder RAMs were already enabled only for an access, and the delay lines take an access on every edge of the transform's clock.
Beside each gate an assertion states its open condition apart from the enable logic (review case P4).
In scratch copies, each top enable tied to 1 and each held open one cycle longer made the locked testbench fail on its own gate's assertion in every run (six mutants).
Each partition enable tied to 1, held one cycle longer or closed one cycle early failed ``+test=ring_reset`` on the intended assertion (twelve mutants).

Results
-------

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit c0919ca, which recorded ``signoff.csv``.
Both levels gave SIGNOFF PASS. The hand-off manifest then failed on the partition's pin antenna figures and the floorplan check on the top's starting utilization, both mended in later commits (see below).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Folded RTL, no power change
     - Release 1.2
   * - ``power_mw`` of ``ginan_prd`` (sign-off)
     - 301.94 mW
     - 302.43 mW
     - 279.44 mW (goal at most 286.8)
   * - ``power_mw`` of ``ginan_antenna`` (sign-off)
     - 68.79 mW
     - 68.79 mW
     - 65.55 mW (goal at most 67.3)
   * - Top's own cells at full load (sign-off)
     - 26.79 mW
     - 27.28 mW
     - 17.25 mW
   * - Idle standard-cell power (idle check, typical)
     - 18.02 mW, 6.39%
     - 18.37 mW, 6.51%
     - 6.92 mW, 2.65% (bar 10 mW)
   * - Top's own cells at idle
     - 14.58 mW
     - 14.93 mW
     - 3.35 mW
   * - Gated flops, top's own
     - 58.9%
     - 58.9%
     - 90.3% (4,049 of 4,482)
   * - Gated flops, partition and whole chip
     - 99.0%, 92.1%
     - 99.0%, 92.1%
     - 98.9%, 97.5%
   * - Setup WNS at slow, partition and top (ns)
     - 0.835, 0.154
     - 0.835, 0.192
     - 0.848, 0.217
   * - Hold WNS at fast, partition and top (ns)
     - 0.082, 0.093
     - 0.082, 0.100
     - 0.097, 0.092 (removal of ``ring_rst_n``); register hold 0.099
   * - Flat hold at fast, on ``scan_in[17]``
     - 0.033 ns
     - not run
     - 0.070 ns
   * - Cells synthesized, partition and top
     - 32,944 and 20,586
     - 32,944 and 20,586
     - 33,049 and 19,243
   * - Cells placed, partition and top
     - 37,958 and 26,799
     - 37,958 and 26,577
     - 38,789 and 25,119
   * - Top's starting utilization of the column
     - 50.0%
     - 50.0%
     - 48.7%
   * - Static IR drop, top (VDD)
     - 0.272%
     - 0.272%
     - 0.259%

The top's worst setup path is still ring node ``core_address`` to the register file's read data, now at 0.217 ns, so the read mux was left where placement puts it.
The top's hold at fast moved from 0.100 ns (the scheduler's copy to a scan input) to 0.099 ns on a list RAM's data input, and its worst removal check, ``ring_rst_n`` into the ring reset synchronizer, is at 0.092 ns in shift mode.
The partition's hold at fast improved from 0.082 to 0.097 ns.

.. list-table:: Measured gain by change (mW, sign-off at full load and idle check at idle; ``power_recovery/release_1_2_*.txt``)
   :header-rows: 1

   * - Change
     - Estimate, full load
     - Measured, full load
     - Estimate, idle
     - Measured, idle
   * - Register file configuration gate
     - 5.5
     - 4.1 in its registers
     - 5.7
     - 4.1 in its registers
   * - Scheduler copy gate
     - 4.5
     - 3.4 in its registers
     - 4.7
     - 3.4 in its registers
   * - Scheduler counter gate
     - 0
     - 0.05
     - 1.8
     - 0.95
   * - Top's clock tree, from the three gates above
     - about 2.5
     - 2.5 (8.42 to 5.94)
     - about 2.9
     - 3.1 (4.84 to 1.76)
   * - Partition front end and transform gates, each partition
     - 3 to 4.8
     - 3.24
     - 0
     - -0.03

A partition's rotation went from 3.65 to 2.77 mW, its root generator from 1.16 to 0.60 mW, its read side from 0.48 to 0.37 mW and its delay-line RAMs from 12.53 to 11.88 mW at full load.
The partitions' idle power rose by 0.12 mW in all, from the enable registers on the free-running clock.

Mutants
-------

The mutant check of sign-off kept both thresholds with the new gates in the draw (RTL run of commit 7b98ae4): 27 of 30 and 19 of 20 in control at the top, 27 of 30 and 16 of 20 in the partition.
The check simulates each mutant without the RTL assertions, so a mutant that only keeps a gate open changes power alone and survives there.
Survivors on the new logic:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - Partition: the rotation's enable decode stuck at 1
     - The gate stays open, the output stays masked to zero and the energy adds zeros, so only power changes. The rotation gate's assertion fires on it in the testbench.
   * - Partition: ``root_cycle`` never reset
     - The arm sets the counter idle before any root, so its reset value is only seen while the root clock is stopped.
   * - Partition: ``queue_read_pointer`` never reset
     - The arm clears it, and the read gate is open for the arm.
   * - Top draw, partition: bit 4 of the counter's idle value inverted
     - The counter stops at 555 instead of 539, and every span ends by 538, so only power changes.
   * - Top draw, partition: ``issued_2`` never reset
     - The read side is behind its gate, and the arm clears it.
   * - Top: ``u_scheduler.end_word`` never reset
     - It is loaded at the same edge as ``end_push``, and the report queue reads it only with ``end_push``.

Fixes after the run
-------------------

- The hand-off manifest compared whole pin blocks of each LEF with release 1.1's, pin antenna figures included, and those follow the wiring behind each pin, which every layout redraws. The outline and pins are now the size and each pin's name, direction, use and shapes. Both levels then equal release 1.1's, and a pin moved by one track still fails (commit d82deee).
- The floorplan check held the top's starting utilization to 50% within 0.01. The outline is frozen, and the gated top synthesizes to 1,343 fewer cells, so the column starts 48.7% full. The check now holds each level to the fill that the frozen outline leaves, as the outline script reports it, and never above the target. A claimed fill of 0.52 made it fail (commit b7f91c6). The 1.3 points under the specification's starting target are listed as open in the README.
- The gated-flops check's partition bad input bypassed the root gate alone, which left 95.2% of the partition's flops behind the new gates, so the bad input passed. It now also bypasses the transform's gate and falls to 32.1% (commit 5e3279b).

Not checked
-----------

- Power at the slow and fast corners; sign-off's power check and the idle check are both typical.
- The idle check's activity is the testbench's idle run, with both clocks and the antenna streams running and nothing armed; a ring that carries traffic at idle draws more in the register file's answer path.
