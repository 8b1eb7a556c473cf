Surviving mutants
=================

The mutant checks of both levels were run again on the frozen RTL of commit d7197be with the committed testbench.
They pass at both levels with the same survivors as the first full pass, and this record gives, for each survivor but the core reset synchronizer's test-mode condition, the reason why no input sequence can tell it apart from the design.
That one (103) is caught by the ``core_reset`` run since commit 1a935f2 (``reset_sweep.rst``).

.. list-table:: Mutant checks
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - Top (``ginan_prd``)
     - 29 of 30 caught, 2 set aside
     - 17 of 20 caught, 2 proved equivalent
     - 24, 103, 106, 109
   * - Partition (``ginan_antenna``)
     - 29 of 30 caught
     - 16 of 20 caught, 1 proved equivalent
     - 1, 97, 99, 105, 109

Mutant numbers are those of these runs. The draw can move when the sources change, so each survivor is named below by its text.

Search for a difference
-----------------------

We ran the testbench with each survivor and with the unmutated RTL side by side in one simulation, both fed from the same inputs, and compared ``rpt_valid``, ``rpt_data``, the ring outputs and ``scan_out`` in every cycle, whatever the testbench itself checks.
The comparison used the sign-off command's mutated netlist and is not part of the repository.
Besides the twelve runs, it played the sequences below, each aimed at one of the arguments that follow.

.. list-table:: Sequences beyond the twelve runs
   :header-rows: 1

   * - Sequence
     - Occasions
     - What it stresses
   * - Core resets from 0 to 2,067 cycles after the second repetition's start in 53-cycle steps, and from 17 to 1,226 in 31-cycle steps, at four clock phases, held 3 to 7 cycles, each followed by a whole occasion
     - 80
     - Roots cut short, the root side clocked or stopped in reset
   * - Core resets in one-cycle steps from 15 cycles before antenna 0's head beat of root 0 to 24 cycles after it, and the same around root 1, with the root clock open at every assertion
     - 80
     - A reset between a head beat and the next, stale head beats and wrap powers
   * - ``test_mode`` high, so that ``rst_n`` acts at once, with core reset pulses of 0.15 cycle from 4 cycles before a head beat to 19 cycles after it, each followed by a functional occasion
     - 24
     - A reset that ends before the next clock edge
   * - One processed repetition of three, so that the occasion ends on the timeout with the root clocks open for three symbols, then an arm right after the end report with the stream running, with ``NOISE_CLIP`` at 0, 1, 255 and 2 in turn
     - 8
     - The root side idle but clocked, and a change of the clip level between occasions

No output differed in any cycle, for any of the eight survivors, in any of these runs.
The same comparison reported differences within the first repetition for caught mutants (for example the partition's ``write_last`` inverted in the read map), so it does see a changed design.

Why no input tells them apart
-----------------------------

Two facts of the design carry most of the arguments.
First, during an occasion every clock of the datapath runs without a pause: the partitions' root clocks from the first repetition's declaration until the end report is queued, and the top's datapath clock from the arm until then.
Second, no root is in progress when an occasion ends or when the next one is armed, because the end report waits until the sequential test has decided the last root, after its last bin, and an arm is refused while an occasion runs.
A timeout cannot cut a repetition short either, because its counter restarts at each repetition and runs for three symbols, while a repetition's roots take less than one.

Root clock gate of ``u_antenna0`` always open (top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/ihp/prd_clock_gate.sv:8: u_antenna0.u_root_gate.enable stuck at 1``.
The design opens the gate from the first declaration, two registers later, to the end report, and for the arm's own cycle.
The mutant adds edges only while no occasion runs, between an arm and the first repetition, and during a core reset, and at those times the root side is idle or in reset.

In an idle root side every control register sits at a fixed point that an edge does not move: the buffer's root cycle at its end with reading off and the queue empty, the rotation's position at 255, every butterfly's position and the write and read positions of the power unit at 256, the first-flag registers at 0 and the clip steps at 0.
A first flag can only come from a root start, and root starts come only with the gate open, so the extra edges never make a head beat, a bin, an energy, a reorder RAM write or a noise table write.
In a core reset the same registers are held by their asynchronous reset, and the next arm clears the root side in both designs.

What the extra edges do move is data: the transform's delay lines and pipeline registers shift, the root generator's recursion steps, the energy register adds squares of zero samples, and the twiddle units' positions and the RAM delay lines' word counters step.
Each of these is reloaded before a root reads it.
The root context is taken at the root start, the pending energy and clip at ``energy_valid``, the head slot at the first write, the clip level two cycles before it, the energy sum at the root's first sample, the recursion at the stream's first sample and the twiddle positions from ``in_early``.
Each delay-feedback stage outputs its line's old contents only before its first flag, and the RAM delay lines delay by exactly 128 and 64 edges whatever the phase of their counters.
The noise table is written for each slot in an occasion's first repetition before it is read.
So every partition output is the same in every cycle, and the mutant changes only power.

The property that the gate is closed when no occasion runs is therefore not visible at the ports, so an own check reads the gates: ``make check-root-gates`` (commit 7d69275).
It follows the specification (Clock gating, Occasion scheduler and Timing at the partition ports).
Each partition's root gate must pass no edge in a cycle where ``STATUS.RUNNING`` was low two cycles before, since the enable reaches the gate through the scheduler's register and the partition's port register.
It must pass an edge in every cycle from a root start at the partition's port until ``PARTITION_LATENCY`` + 257 cycles after it, and a core reset ends those windows.
Closed whenever no root is in progress would be stricter than the design, which keeps the gates open between the repetitions of an occasion and while it waits for the next one.
The check is a wrapper in ``tb/gate/`` that instantiates the unchanged testbench and reads each partition's ``u_root_gate`` by hierarchical name, in the ``idle``, ``errors`` and ``workload`` runs on the RTL:

.. code-block:: text

    ROOT GATE PASS: 15005 cycles, 0 occasions, 0, 0, 0 and 0 root starts
    ROOT GATE PASS: 67590 cycles, 1 occasions, 192, 192, 192 and 192 root starts
    ROOT GATE PASS: 63554 cycles, 1 occasions, 192, 192, 192 and 192 root starts

Its twin ``make check-root-gates-bad`` forces ``u_antenna0.u_root_gate.enable`` to 1, which is this mutant, and the check fails on it::

    ROOT GATE FAIL: u_antenna0 root gate open in cycle 0 with no occasion in progress two cycles before
    ROOT GATE FAIL: 15005 cycles against the rule in 15005 cycles, 0 occasions

The check runs on the RTL only, makes no exception for ``test_mode``, which the testbench never raises, and accepts extra edges between an arm and the first repetition, where ``STATUS.RUNNING`` is already high.
The idle-power check would see this fault only as a larger idle share of one partition, and fails only when the whole chip exceeds 15%.

``ROOT_INTERVAL`` compare stuck (top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/prd_combine.sv:168: 'interval_count > root_interval' stuck at 1``.
The register then keeps the last interval instead of the longest, and the two differ only if an interval is shorter than an earlier one of the same occasion.
The interval counter restarts at each root's first bin on antenna 0 and counts every edge of the datapath clock, which runs throughout the occasion, and the register is only updated at the first bin of a slot other than 0.
That bin follows the first bin of the previous slot of the same repetition by exactly the spacing of their root starts, because the path from ``ctl_root_start`` to the top's stream is a fixed chain of counters and registers started by the root start, on clocks that do not pause.
The scheduler issues the slots of a repetition in order, each exactly 256 cycles after the one before, since its root timer is reloaded with 255 and nothing holds it.
Every interval that reaches the compare is therefore 256, and the register reads 0 until slot 1's first bin and 256 from then on, in both designs.
Only the interval into slot 0 can be longer, and the compare leaves it out.
Antenna data, input errors and report back-pressure change no root timing: an antenna whose repetition is incomplete feeds zeros in the same slot, and a report that finds the queue full is dropped.
A core reset clears both registers.

Noise accumulator enable of ``u_antenna1`` stuck (top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/prd_power_noise.sv:190: u_antenna1.u_power_noise.u_reorder_ram.write_enable stuck at 1 as the condition of 'noise_accumulator <= ...'``.
The accumulator is read only through ``noise_sum``, in the head beat's cycle, by the partition's port register and by the noise table.
A head beat comes one cycle after ``write_last``, which ends a run of exactly 256 write edges that began at ``write_first``.
The write position leaves 256 only at ``write_first``, and the write enable falls inside a run only with the arm's clear, which also returns the position to 256, so no head beat follows.
Within the run both designs add the same powers starting from 0, and the mutant's extra additions fall outside runs, where the next ``write_first`` discards them.
The addition at the head beat's own edge comes after the sum has been sampled.

``head_valid`` never reset (partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/ginan_antenna.sv:225: head_valid is never reset``.
The port register then follows ``head_valid_next`` at every edge, also in reset, and ``head_valid_next`` is cleared at once by the same reset.
The port can therefore differ only from the reset's assertion to the next rising edge.
Its only reader is the top's ``head_valid`` register beside the partition, which the same synchronized reset holds at 0 until at least the third edge after ``rst_n`` rises.
In test mode the synchronizer is bypassed, and a reset pulse that ends before the next edge can let the top take one stale head beat, since test mode also holds the top's datapath gate open.
That pulse has already reset the scheduler and aborted the occasion, and the totals and thresholds that a head beat loads are loaded again by every root's own head beat before a decision reads them.

``clock_enable_q`` never reset (partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/ginan_antenna.sv:57: clock_enable_q is never reset``.
The register then follows ``ctl_clock_enable``, which the top's port register clears in the same reset, so it falls at the first edge after the assertion.
A reset during an occasion therefore passes one more edge through the root gate, and so does a power-up that starts with the register high.
At that edge every control register of the root side is held by its reset, so only data registers move, and, as for the root gate above, each is reloaded before a root reads it.
In test mode the gate's test enable is open in both designs.

``head_valid_next`` stuck at 1 for ``wrap_power`` (partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/ginan_antenna.sv:241: head_valid_next stuck at 1 as the condition of 'if (head_valid_next) begin', in the logic of wrap_power``.
The port then copies the power unit's ``wrap_power`` at every edge.
That register changes only at ``write_last``, and the head beat that loads the port in the design is the next cycle, so both ports hold the same value from every head beat on.
They differ after a reset, where the mutant shows the last root's P[255] and the design 0, until the next head beat.
The top reads the port only through its wrap total, which it loads in the third cycle after the head beat from the value that the port took at the head beat, where both agree.

Pending energy loaded every cycle (partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/prd_power_noise.sv:49: u_power_noise.energy_valid stuck at 1 as the condition of 'if (energy_valid) begin', in the logic of u_power_noise.pending_energy``.
The pending energy is read only in the eight clip steps after ``energy_valid``.
``energy_valid`` marks the rotation's position 145 (139 + 6), when the energy register already holds the whole sum.
Its later additions are squares of the rotated stream positions 139 to 255, which the buffer sends as zeros, and a zero sample rotates to exactly 0.
The next nonzero addition belongs to the next root, at least 256 cycles after this one, and its first sample restarts the sum.
So in the mutant the pending energy equals the sum at ``energy_valid`` in every clip step.
A core reset stops the clip steps, and an arm cannot come while a root is in progress.

Pending clip loaded on every cycle but ``energy_valid`` (partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/prd_power_noise.sv:49: u_power_noise.energy_valid inverted as the condition of 'if (energy_valid) begin', in the logic of u_power_noise.pending_clip``.
The pending clip is read once per root, as ``pending_clip == 0``, two cycles before the root's first write and about 130 cycles after ``energy_valid``.
The mutant then holds the root context's clip level of the cycle before, the design that of ``energy_valid``.
The root context changes only at a root start, and the next root can start between the two.
Within an occasion every root start takes the same level, ``NOISE_CLIP`` as copied at the arm, and a root of the next occasion starts only after this occasion's end report, long after this root's clip level is taken.
After a core reset the next root loads its context before either design reads it.

Not checked
-----------

No formal proof covers these survivors: the sign-off command's proofs did not decide them within their time, and the arguments above were made by hand from the RTL and the specification.
They rest on the scheduler's spacing of root starts and its clock enables as the RTL implements them.
The side-by-side simulation covered the twelve runs and the sequences in the table only.
The root gate check covers only the root gate's mutant, and runs on the RTL, not on the routed netlists.
