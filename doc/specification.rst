Ginan-PRD specification
=======================

Ginan-PRD is a PRACH preamble detector for the uplink ASIC of a regenerative satellite payload, one per chip.
Four identical partitions (``ginan_antenna``, instances ``u_antenna0`` to ``u_antenna3``) each correlate the subcarriers of one antenna with up to sixteen Zadoff-Chu roots, one root every 256 cycles, and stream 256 bin powers per root to the top (``ginan_prd``).
The top sums the four antennas, runs a sequential test over up to twelve repetitions on a list of survivors, and reports accepted preambles.
The same RTL builds for IHP SG13G2, which is laid out and signed off at 138.24 MHz, and for sky130, which is only synthesized as the reference at the predecessor's 92.16 MHz.
Ports, registers, reports and reset behaviour are in the interface description.

Data flow
---------

For each repetition and each root slot, every partition

1. reads the 139 subcarriers of the repetition from its subcarrier buffer,
2. tapers them, multiplies them by the conjugate root and rounds to 16-bit I/Q,
3. pads them to 256 points with zeros and runs a streaming inverse transform,
4. squares the output into bin powers, sums the noise floor of the root, and reorders the bins through a two-port RAM into natural order.

One root later the partition sends a head beat (noise sum and the power of bin 255) and then the 256 bins in natural order.
The top adds the four antennas, tests each survivor of the current list against its bin and writes kept survivors into the other list.
In the first repetition a peak finder supplies the candidates instead.

The throughput is one root of 256 bins per 256 cycles on all four antennas in lockstep.
Sixteen roots take 4,096 of the 4,608 cycles of a repetition at 138.24 MHz.
The predecessor ran eleven roots in 3,072 cycles at 92.16 MHz, which is the configuration ``ROOTS`` = 11, ``SYMBOL_CYCLES`` = 3072.

Arithmetic
----------

Every step below is exact integer arithmetic.
``>>>`` is an arithmetic (floor) shift of a signed value, ``>>`` a shift of an unsigned one.
round() in the table formulas rounds half away from zero, computed exactly, so W[34] = W[104] = 512.
The reference model (``model/ginan_model.py``) implements these steps literally, and the RTL must match it bit for bit.

Taper
~~~~~

Subcarrier k (0 to 138) of an antenna is (xI, xQ), 10-bit signed.
A Hann taper suppresses the sidelobes that zero padding of an untapered 139-point sequence would leave (bins 3 and 253 at 4.5 times the mean bin power for a strong preamble).

- W[k] = round(1023 x sin\ :sup:`2`\ (pi (k + 1) / 140)), unsigned 10 bits, W[k] = W[138 - k]
- xwI = (xI x W[k] + 256) >>> 9, and xwQ alike, 11-bit signed

Root
~~~~

The frequency-domain root of index u is, up to a constant phase, exp(j 2 pi q(k) / 139) with q(k) = 70 k (v k + 1) mod 139 and v = u\ :sup:`-1` mod 139.
The plan's form, a conjugated Zadoff-Chu sequence of index v whose recursion starts at s = 70 (u - 1), differs from this one only by that constant phase, which the power removes.
The partition therefore needs only v, and the root index u stays in the ``ROOT_i`` register for software.
The partition builds q by a quadratic recursion, all modulo 139:

- q(0) = 0, d(0) = 70 (v + 1) mod 139, which is (v + 1) / 2 for odd v and (v + 140) / 2 for even v
- q(k + 1) = q(k) + d(k), d(k + 1) = d(k) + v

The phase is mapped onto a circle of 1024 points, m(k) = (q(k) x 7544 + 512) >> 10, which is at most 1017.
A quarter-wave table gives QS[i] = round(2047 x sin(2 pi i / 1024)) for i = 0 to 256, and from it

- SIN(m) = QS[m] for m <= 256, QS[512 - m] for m <= 512, -QS[m - 512] for m <= 768, -QS[1024 - m] otherwise
- COS(m) = SIN((m + 256) mod 1024)

The multiplier is C + jS with C = COS(m) and S = -SIN(m), that is 2047 exp(-j 2 pi m / 1024).

Rotation
~~~~~~~~

- rI = (xwI x C - xwQ x S + 64) >>> 7
- rQ = (xwI x S + xwQ x C + 64) >>> 7

Both fit 16 bits signed, since the magnitude of xw is at most 1023 sqrt(2) and that of C + jS at most 2047.
The energy of the root's input is E = sum over k of (rI\ :sup:`2` + rQ\ :sup:`2`), unsigned 40 bits.

An antenna whose repetition is incomplete at the start of a root feeds zeros for all 256 points of that root, so its E, powers and noise are 0.

Inverse transform
~~~~~~~~~~~~~~~~~

The input z[n], n = 0 to 255, is (rI, rQ) of subcarrier n for n < 139 and 0 otherwise.
The transform is a 256-point radix-2\ :sup:`2` decimation in frequency, in four stage pairs p = 0 to 3 on blocks of L = 256 / 4\ :sup:`p` points.
For each block:

1. BF2I: for n < L/2, (a, b) = (z[n], z[n + L/2]) becomes (a + b, a - b).
2. The last quarter, n from 3L/4 to L - 1, is multiplied by +j, that is (re, im) becomes (-im, re).
3. BF2II: in each half, for n < L/4, (a, b) = (z[n], z[n + L/4]) becomes (a + b, a - b).
4. For p < 3, twiddles: for n < L/4, the point n + L/4 is multiplied by TW(2n x 4\ :sup:`p`), the point n + L/2 by TW(n x 4\ :sup:`p`), and the point n + 3L/4 by TW(3n x 4\ :sup:`p`).

The butterflies of pairs 0 to 2 are scaled: each output is (a + b + 1) >>> 1 or (a - b + 1) >>> 1, per component.
The butterflies of pair 3 are not scaled.
The twiddle table is TW(t) = (round(16384 cos(2 pi t / 256)), round(16384 sin(2 pi t / 256))), built from a quarter-wave table of 65 entries in the same way as the root.
A product (ar + j ai)(wr + j wi) gives re = (ar wr - ai wi + 8192) >>> 14 and im = (ar wi + ai wr + 8192) >>> 14.
Every value stays within 16 bits signed: each rotated sample is below 23,150 in magnitude, the taper sums to about 71,000 / 1023, and the total scaling of 1/64 keeps every partial sum below 25,200.
The output y[i], in time order i = 0 to 255, is bin bitrev8(i).
Up to rounding, bin b is (1/64) x sum over n of z[n] exp(+j 2 pi n b / 256), so a preamble delayed by t samples peaks at bin 256 t / 139.

Power and noise
~~~~~~~~~~~~~~~

- P[b] = min((yI\ :sup:`2` + yQ\ :sup:`2` + 64) >> 7, 2\ :sup:`24` - 1), 24 bits
- The mean bin power is E / 2\ :sup:`19`, and the clip level is CL = ((E >> 15) x ``NOISE_CLIP``) >> 4, which is ``NOISE_CLIP`` times the mean.
- The root's noise is NR = (sum of P[b] over the bins with P[b] <= CL) >> 8, or over all bins when ``NOISE_CLIP`` is 0.
- The noise table keeps NS[slot] = NR in the first repetition and NS[slot] + NR after it, 28 bits.

Leaving out the bins above the clip level keeps a strong user from raising the floor of a weak one on the same root.
Without it the floor would be the received energy, the same for every root (Parseval), and a user 20 dB below another on the same root would sit at 1.4 times the floor.

Combine and thresholds
~~~~~~~~~~~~~~~~~~~~~~

For each root the top forms

- P_sum[b] = sum over the four antennas of P[b], 26 bits,
- N = sum over the antennas of NS[slot], 30 bits,
- for repetition k (1 for the first processed repetition of the occasion): T_entry = (``ENTRY_FACTOR`` x N) >> 4, T_accept = (``ACCEPT_k`` x N) >> 4, T_drop = (``DROP_k`` x N) >> 4.

Because N is a running sum over k repetitions, like the statistic, the factors need no division by k.

The neighbourhood of bin b is M[b] = max(P_sum[b - 1], P_sum[b], P_sum[b + 1]), with the bin numbers taken modulo 256 within the root.

Windows
~~~~~~~

Bin b lies at a delay of 139 b / 256 samples.
A window takes the bins nearest to its delays, so each bin is placed by the delay half a bin above its own, in units of 1/256 sample T(b) = 139 b + 69.
Window 0 covers 0 <= T(b) < 256 ``NCS``.
Window w from 1 to ``WINDOWS`` - 1 covers 35,584 - 256 w ``NCS`` <= T(b) < 35,584 - 256 (w - 1) ``NCS``.
This follows the cyclic shifts of the preamble format, x_u((n + w ``NCS``) mod 139), whose peaks fall at negative delays.
Bins in no window are not searched.

For example, with ``NCS`` = 13 and ten windows, window 0 is bins 0 to 23, window 9 bins 41 to 63 and window 8 bins 64 to 87.
At the default ``NCS`` of 34, a user of window 3 with no delay peaks at bin 68, which lies at 36.9 samples, just below the window's first delay of 37 samples.
The half-bin offset keeps such a peak in its own window.

First repetition
~~~~~~~~~~~~~~~~

A bin b is a candidate when it lies in a window, P_sum[b] > P_sum[b - 1], P_sum[b] >= P_sum[b + 1] and P_sum[b] >= T_entry.
Each window keeps the ``PEAKS_PER_WINDOW`` candidates with the largest P_sum, the lower bin winning a tie.
``PEAKS_PER_WINDOW`` is a parameter of the RTL (1 to 4) and is 1 in this build, the value whose top level came nearest its planned size (see the run records).
The kept candidates of a window enter the decision in bin order once the window ends, each with statistic S = P_sum[b].

Later repetitions
~~~~~~~~~~~~~~~~~

A survivor (slot, b, S) of the current list gets S = S + M[b].

Decision
~~~~~~~~

- S >= T_accept: accepted, a detection report is queued.
- Otherwise, on the last repetition (k = ``REPETITIONS``): dropped. The drop factor is not used there, so every survivor is decided whatever the factors.
- Otherwise S < T_drop: dropped.
- Otherwise kept: (slot, b, S) is written to the next list.

Decisions, and so reports, follow the order of slot, then bin.
The statistic fits 30 bits, since twelve repetitions of 26-bit powers stay below 2\ :sup:`30`.

Partition
---------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Description
   * - antenna
     - ``ant_valid``, ``ant_start``, ``ant_data[19:0]``
     - The antenna stream, registered at the top's port and again at the partition's
   * - control
     - ``ctl_clock_enable``, ``ctl_capture_enable``, ``ctl_arm``, ``ctl_root_start``, ``ctl_root_slot[3:0]``, ``ctl_root_inverse[7:0]``, ``ctl_first_repetition``, ``ctl_buffer_select``, ``ctl_share_valid``, ``ctl_write_half``, ``ctl_write_start``, ``ctl_noise_clip[7:0]``
     - From the scheduler
   * - status
     - ``sts_repetition_ready``, ``sts_input_error``
     - One-cycle pulses
   * - head beat
     - ``head_valid``, ``noise_sum[27:0]``, ``wrap_power[23:0]``
     - NS[slot] and P[255] of the root whose bins follow
   * - bins
     - ``bin_valid``, ``bin_first``, ``bin_power[23:0]``
     - P[0] to P[255] in order, ``bin_first`` with P[0]
   * - clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``rst_n`` is the top's synchronized core reset

Every port but the clock, the reset and the test pins is registered inside the partition, and the top registers it again on its side.

Timing at the partition ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``ctl_root_start`` is a one-cycle pulse with ``ctl_root_slot``, ``ctl_root_inverse``, ``ctl_first_repetition``, ``ctl_buffer_select`` and ``ctl_share_valid`` valid in the same cycle. Root starts are at least 256 cycles apart, and the first root of a repetition comes at least 272 cycles after the last root of the previous one, which gives the sequential test time to swap its lists.
- ``ctl_clock_enable`` opens the partition's root clock gate. It must be high from one cycle before a root start until the root's last bin has left the partition, ``PARTITION_LATENCY`` + 256 cycles after the start.
- ``ctl_capture_enable`` opens the subcarrier buffer's write side. ``ctl_arm`` is a one-cycle pulse that clears the capture state (count and halves). It also opens the root gate, the write side's gate and the gates of the buffer's read side and the transform for its own cycle, and clears the root pipeline, so a root cut short by an earlier occasion is never replayed. A root start in the same cycle as ``ctl_arm`` is not taken.
- For a root started in cycle t, ``head_valid`` is high in cycle t + ``PARTITION_LATENCY`` - 1 and ``bin_valid`` in cycles t + ``PARTITION_LATENCY`` to t + ``PARTITION_LATENCY`` + 255, with ``bin_first`` in the first of them. ``PARTITION_LATENCY`` is fixed in ``rtl/common/ginan_pkg.sv``.
- ``ctl_write_half`` is the half of the repetition that is open at the top. It changes only when the scheduler opens a repetition, and an arm sets it to 1, so that repetition 1 opens in half 0.
- ``ctl_write_start`` is high two cycles after ``ant_valid`` and ``ant_start`` were high together at the partition's ports if the scheduler writes that start, which is then the antenna's first start in the repetition that ``ctl_write_half`` names in the same cycle. A start for which it stays low is not written.
- ``ctl_share_valid`` is high with a root start when the scheduler counts this antenna's share of the repetition in the half that ``ctl_buffer_select`` names as complete. When it is low, the root streams zeros from this partition.
- ``sts_repetition_ready`` pulses in the cycle after the 139th subcarrier of a written start is taken. ``sts_input_error`` pulses on a 140th subcarrier or on a start before the 139th, written or not.

The head beat of one root can fall in the same cycle as the last bin of the previous root, which is why it has its own valid.

Subcarrier buffer
~~~~~~~~~~~~~~~~~

One single-port 256x64 RAM holds two halves of 128 words, two subcarriers a word (bits [19:0] the even subcarrier, [39:20] the odd one).
The buffer writes each repetition into the half in which the scheduler opened it, so the halves of the four partitions switch together.
It takes a start and counts its subcarriers at once, for the input errors, but writes them only once ``ctl_write_start`` says that the start is written, two cycles later.
That is also the earliest cycle of the start's first word write, which takes its half and enable from the ports directly.
A write goes on until the antenna's next start, whatever the other antennas do, so a late antenna still completes the previous repetition.
Whether a share counts is decided by the scheduler alone, which sees every antenna's starts and ready pulses.
A stale write into a half that another antenna has reopened is harmless, because the antenna's own share of the new repetition starts from word 0 at its own start and counts only once it has written all 139 subcarriers.
Writes take the port first.
Reads, one word per two subcarriers of the root, are prefetched into a queue, so a burst of one subcarrier per cycle never stalls a root.
``ctl_buffer_select`` names the half that the root reads, and ``ctl_share_valid`` is sampled at the root start.

Inverse transform
~~~~~~~~~~~~~~~~~

The transform is a single-path delay feedback pipeline.
The 128- and 64-point delay lines of pair 0 sit in single-port 64x64 RAMs that hold two 32-bit samples a word and take a read and a write on alternate cycles while the transform's clock gate is open.
Shorter delay lines are flops, and the three twiddle multipliers are pipelined.

Bin reorder
~~~~~~~~~~~

The two-port 256x32 RAM is written in the transform's order and read in natural order one root later.
The address map alternates every root: one root is written at address bitrev8(i) in output cycle i and read at address i, the next the other way round.
Each write then goes to the address read one cycle earlier, and the two ports never address one word in the same cycle, which an assertion in the RTL checks.
The noise sum is formed on the write side, and P[255] is held from the transform's last output, so the head beat can precede bin 0.

Top
---

Bin path
~~~~~~~~

A bin must reach the survivor list within 8 cycles of leaving the partition's port register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - Top input register
   * - 2, 3
     - Adder tree of the four antennas
   * - 4
     - Neighbourhood (the next bin's sum arrives)
   * - 5
     - Statistic add
   * - 6
     - Threshold compare and decision
   * - 7
     - List write registers beside the macro
   * - 8
     - SRAM write

The head beat runs the same pipeline one cycle ahead of bin 0, so the threshold products are ready by cycle 6.
An RTL assertion checks that each survivor's list write comes 8 cycles after its bin left the partition.
First-repetition peaks wait for the end of their window and are not held to this budget.

List head
~~~~~~~~~

The list head compares the head entry's slot and bin with the stream, selects the prefetched next entry and steps the pointer in one cycle, so survivors on adjacent bins are served on consecutive cycles.
A prefetch queue of four entries hides the read latency of two cycles plus the register stage beside each list macro.
An RTL assertion checks that a matched head is replaced by the next entry in the following cycle.

Occasion scheduler
~~~~~~~~~~~~~~~~~~

The scheduler follows the rules in the interface description ("Arming", "Repetitions and errors").
It counts repetitions by the starts seen at the top's antenna input registers, as the interface description says, and sends ``ctl_root_start`` every 256 cycles for slots 0 to ``ROOTS`` - 1, with ``ctl_buffer_select`` set to the half of the repetition being processed.
Each start is decided in the cycle in which it reaches the scheduler.
A start that opens a repetition normally switches ``ctl_write_half``, and the scheduler writes it and every other antenna's first start in that repetition (``ctl_write_start``).
An opening never takes a half whose repetition waits or is being processed (the interface description gives the bounds), and it then takes the newest repetition's half again or, when several antennas are still writing there, opens nothing.
A second start of one antenna in the same repetition is not written.
Once the last repetition has begun or the occasion has timed out, starts open no repetition, and an antenna's first start up to 255 cycles after the opening start is still written.
Every partition therefore holds a repetition in the half that the scheduler reads for it, and a skipped repetition leaves the halves of later ones right.
The scheduler keeps the state of every antenna's share (its half, whether it is being written, held or complete) three cycles behind the decisions, because a share's ready pulse can reach the scheduler two cycles after the next start of the same antenna.
In that frame a ready pulse, an input error and the start events of the same cycle at the antenna ports line up.
An opening of a share's half discards it, and a ready pulse up to 255 cycles after the next opening holds it. The antenna's next start, an input error without a start or the end of those 255 cycles settles a held share, and the readiness window of its half stays open until then.
Each root start carries the complete flags of the half that it reads as ``ctl_share_valid``, one per partition, and the readiness of each half counts the same completions.
While a half's repetition is being processed, the half stays in use until 160 cycles after its last root start, which covers that root's reads of the buffer (up to 148 cycles after the scheduler starts it), so that no new repetition writes there before they end.
The older half is also in use while one of its shares is still being written, up to a symbol and 256 cycles after it opened, so that a stray start between the openings doesn't cost the other antennas a repetition whose last subcarriers are still on their way.
It keeps every partition's clock enable high from the first root of a repetition until the last root of the occasion has drained, and each partition's enable is registered on the ungated clock beside that partition's gate.
The end report is queued after the last decision, and ``STATUS.RUNNING`` falls when it is queued.
The scheduler also keeps the flag of arms refused during the occasion, which the report queue puts into bit 38 of the end report.

In release 1.1 the scheduler clears ``ctl_capture_enable`` on the first clock edge at which the occasion is drained (the last repetition begun, no root being issued, every begun repetition decided), five edges before the end report enters the queue at the earliest.
The enable takes two registers to reach the subcarrier buffer, and an error takes three more to reach the scheduler, so the last error can still be in the top's input error registers when the end word is loaded.
The end word's input error flag is therefore the OR of the occasion's flag and those four registers.
Release 1.0.1 dropped the enable only after the end report was queued, and its end word read the occasion's flag alone.

Report queue
~~~~~~~~~~~~

Sixteen 48-bit entries in flops.
Its clock gate opens on a push or a pop, not on the occasion, so reports left at the end of an occasion drain while the rest of the block is idle.
Bit 38 of an end report is taken from the scheduler's refused-arm flag in the push cycle itself, so that an arm refused in that cycle is reported too.

Ring node
~~~~~~~~~

The node delays every byte by 12 ``ring_clk`` cycles.
For a frame addressed to it, it raises a request to the core with command, address and data, holds them until the core's acknowledge, and writes the read data and the status into bytes 3 to 7 as they leave.
Request and acknowledge each cross through a two-stage synchronizer (four-phase handshake).
The core side takes a request only on a rising edge seen after its own reset, so a request that was raised before a core reset is never applied.
The ring side raises no request while the synchronized core-ready flag is low, and answers Busy instead.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 7.2338 ns (138.24 MHz)
     - 40 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - 40 ns

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on both clocks.
Timing is signed off at ``slow_1p08V_125C`` and ``fast_1p32V_m40C`` with 5% on-chip variation.
The kit's SRAM views for the fast corner are characterized at -55 C, and they are used with the cells' -40 C library.

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1, both clocks at 25 MHz).
Each reset is asserted asynchronously and released through a ``prd_sync`` synchronizer of its own clock.
In test mode the synchronizers are bypassed, so shifting never resets a chain.

``rst_n`` must be held low for at least 13 ``clk`` cycles (94.0 ns).
The ring node learns of a core reset only through its core-ready synchronizer on ``ring_clk``, and it answers Busy on the first two ``ring_clk`` edges after the core leaves reset only if that synchronizer sampled the flag low on the two edges before.
The flag is low from the assertion until the third ``clk`` edge after the release, less 3.5 ns of reset tree at the slow corner (release 1.0 layout, see the run record of the core reset sweep), so it must cover two ``ring_clk`` periods plus the synchronizer's setup time whatever the phase of the two clocks.
Twelve cycles fall 2.5 ns short of that, and 13 leave 4.7 ns.
``ring_rst_n`` needs only 1 ns, over three times the minimum pulse width of the synchronizer's reset pins at the slow corner, and no ``ring_clk`` edge, because its synchronizer holds the ring node in reset until the third ``ring_clk`` edge after the release, and the core sees the node's request low for far longer than its own synchronizer needs.

Clock gating
~~~~~~~~~~~~

Every clock gate is a ``prd_clock_gate`` (``sg13g2_slgcp_1`` on IHP, ``sky130_fd_sc_hd__sdlclkp_1`` on sky130), whose test enable is driven by ``test_mode``.
The top has six gates and each partition six.
A gate passes a clock edge when its enable was high in the cycle before that edge.

.. list-table:: Clock gates of the top
   :header-rows: 1
   :widths: 22 22 28 28

   * - Gate
     - Enable
     - Open
     - Clocks
   * - ``u_register_file.u_config_gate``
     - ``core_request & core_write``
     - In the cycle of every write request from the ring node, whatever its address
     - The configuration registers (``ROOTS`` to ``ENTRY_FACTOR``, ``ROOT_i``, ``ACCEPT_k`` and ``DROP_k``), 699 flops
   * - ``u_scheduler.u_copy_gate``
     - ``arm_pending & ~running & configuration_valid``, the accepted arm
     - In the cycle of an accepted arm only
     - The occasion's copy of the configuration, ``ctl_noise_clip`` included, 573 flops
   * - ``u_scheduler.u_counter_gate``
     - ``running``, or the accepted arm
     - From the accepted arm until ``STATUS.RUNNING`` falls, at the edge that queues the end report
     - The occasion's state and counters, the start pipeline, root issue and timer, the repetition timeout, the end report, and the ``ctl_clock_enable``, ``ctl_capture_enable`` and ``ctl_root_*`` registers, 161 flops
   * - ``u_datapath_gate``
     - ``running | ctl_arm``
     - While an occasion runs, and for the arm
     - The combine, thresholds and sequential test, and the top's registers on the partitions' root, head-beat and bin ports
   * - ``u_peak_gate``
     - ``(running & first_repetition) | ctl_arm``
     - In the first repetition, and for the arm
     - The peak finder
   * - ``u_report_queue.u_clock_gate``
     - A detection push, the end push or a pop
     - In the cycle of every push or pop
     - The report queue

The configuration gate opens on every write request, because decoding the address as well would lengthen the path from the ring node's address register, which is already the top's worst setup path.
The write decode still picks the register that is written.
``core_write`` comes from a ``ring_clk`` register in the ring node, so that leg of the enable falls under the bound of one core period on the crossing, as the write decode already did, and it changes only while ``core_request`` is low.

The copy gate's enable is the term that loads the copy, so a refused arm during an occasion leaves the running occasion's copy as it is.
Every register behind the counter gate is at rest once ``STATUS.RUNNING`` is low, so it holds its value while the gate is closed.
For example, the start pipeline empties three cycles after the occasion stops taking starts, the root timer reaches zero about 272 cycles after the last root start, and ``end_push`` is cleared by the edge that clears ``STATUS.RUNNING``.

Some of the top's registers stay on the free-running clock, because their events can arrive in any cycle:

- in the register file, the answer registers, the arm request, the four sticky bits of ``STATUS`` and ``DROPPED`` (55 flops),
- in the scheduler, the configuration check, the arm and its refusal, ``STATUS.RUNNING``, ``ctl_arm``, the input-error flags, the start spacing and the readiness of each buffer half (38 flops),
- the ring node, the reset synchronizers, the antenna input registers and the registers on the partitions' enable, arm and status ports.

The start spacing can still be counting when an occasion ends on the timeout, and a buffer half left open at the end of an occasion goes on taking ready pulses, which is why these two stay on the free-running clock.

Inside a partition, the root gate and the write side's gate take their enables from the port registers.
The other four gates stand on the root clock and follow the partition's root cycle counter.
For a root whose ``ctl_root_start`` is at the port in cycle t, root cycle n is cycle t + 2 + n, so root cycle -1 is the cycle in which the port register holds the start.
The counter stops at 539, and the arm and a reset set it there.
Each unit's enable is a register loaded from the counter's next value, so every gate's enable comes straight from a flop.

.. list-table:: Clock gates of a partition
   :header-rows: 1
   :widths: 18 26 28 28

   * - Gate
     - Enable
     - Open
     - Clocks
   * - ``u_root_gate``
     - ``ctl_clock_enable`` or ``ctl_arm``, from the port registers
     - From one cycle before a root start until the root's last bin has left the partition, and for the arm
     - The root cycle counter, the generator and rotation enables, the root's context, the rotation's control, power, noise and bin reorder, and the four gates below
   * - ``u_capture_gate``
     - ``ctl_capture_enable`` or ``ctl_arm``, from the port registers
     - From the arm until the occasion has drained, and for the arm
     - The subcarrier buffer's write side
   * - ``u_read_gate``
     - ``read_enable``, on the free-running clock, also set by ``ctl_root_start`` and ``ctl_arm``
     - Root cycles -1 to 145 (147 per root), and for the arm
     - The buffer's read side, with its prefetch queue and stream register
   * - ``u_generator_gate``
     - ``generator_enable``, on the root clock
     - Root cycles 7 to 147 (141 per root)
     - The root generator
   * - ``u_rotation_gate``
     - ``rotation_enable``, on the root clock
     - Root cycles 7 to 151 (145 per root)
     - The rotation's data path (taper, multiplier, rounding and energy)
   * - ``u_transform_gate``
     - ``transform_enable``, on the free-running clock, also set by ``ctl_arm``
     - Root cycles 0 to 538 of the latest root, and for the arm
     - The inverse transform and its delay-line RAMs

Each span is offset by its unit's latency.
The read side loads its read state in the cycle of the root start, since root 0 of a repetition reads the half that has just been switched and has no prefetch.
Its last word leaves the queue in root cycle 144, and the edge after root cycle 145 clears the stream register after subcarrier 138.
The root generator loads at the first subcarrier (root cycle 7) from the root inverse that the context register, on the root clock, holds from the root start, and it registers the multiplier of subcarrier 138 at root cycle 147.
Subcarrier 138 leaves the rotation at root cycle 150, and its power enters the energy at 151.
The transform takes its first input at root cycle 12 and has a latency of 272 cycles, so its output register holds the root's last point at 539.
The read side and the transform also open for the arm, which clears them with the rest of the root pipeline.
The arm arrives while the root clock is stopped, so these two enables are registered on the free-running clock.

The zero padding is applied after the rotation's last gated register.
The rotation's output is its rounded sample while ``rotated_valid`` is high (root cycles 12 to 150) and zero otherwise, and ``rotated_valid`` is on the root clock with the rest of the rotation's control, so a closed gate never repeats subcarrier 138 into the transform.
The buffer streams the 139 subcarriers and then holds zero.

The SRAMs' enables are not changed by the gating.
The subcarrier RAM is enabled only for a write or a read, and the reorder RAM only while it is written or read.
The delay-line RAMs take a read or a write on every edge of the transform's clock, so the transform gate stops them outside its span.

Beside each gate an RTL assertion, written apart from the enable logic, states the gate's open condition, because a gate that is open when it should be closed changes nothing at the ports.
At the top, every edge of a gated clock must come with a write request, an accepted arm, or a running or accepted occasion, and the registers behind the gate must be stable in every other cycle.
The start pipeline, root issue, root timer, root start, timeout event and end push must also be at rest whenever ``STATUS.RUNNING`` is low.
These checks are off in reset and in test mode.
In a partition, three checks on ``clk`` follow each gate: it is open over its whole span, it is closed after the span, and it opens only at the start of its span.
The closing checks take the end of each span from later events of the data flow rather than from the counter: the energy of a root, ready in root cycle 152, requires the read, generator and rotation enables to have been low 6, 4 and 0 cycles earlier, and a head beat with no later root in the transform requires the transform enable to have been low 4 cycles earlier.

With no occasion in progress only the ring node, the reset synchronizers, the free-running registers of the register file and the scheduler, the top's antenna input registers and its registers on the partitions' enable, arm and status ports are clocked, and in each partition only its port registers and a few enable registers on the free-running clock.
A ring write then opens the configuration gate for its own cycle, and a pop of a report left in the queue opens the queue's gate.
During an occasion the counter and datapath gates are open throughout, the copy gate opens only at the accepted arm, and the configuration gate only for ring writes.
Each partition's capture gate is open from the arm until the occasion has drained, and its root gate from the occasion's first root until its last root has drained.
Within each root of 256 cycles the read side is clocked for 147 cycles, the root generator for 141 and the rotation for 145.
The transform's gate stays open over back-to-back roots and closes when the next root starts more than 539 cycles after the latest one, as between the repetitions of a 16-root occasion with 4,608-cycle symbols, and at the end of an occasion.
The root gates follow ``STATUS.RUNNING`` two cycles late, through the top's and the partition's port registers, so each passes two more edges after the end report is queued.

In synthesis, 4,049 of the top's own 4,482 flops (90.3%) sit behind a gate, against 2,642 (58.9%) in release 1.1, and 98.9% of the partition's 5,409 flops (99.0% in release 1.1).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Instance (per copy)
     - IHP macro
     - Count
     - sky130 (1RW+1R 256x32)
   * - Subcarrier buffer
     - ``u_subcarrier_ram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 2 each
   * - Delay line 128
     - ``u_delay128_ram``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 4
     - 2 each
   * - Delay line 64
     - ``u_delay64_ram``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 4
     - 2 each
   * - Bin reorder
     - ``u_reorder_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4
     - 1 each
   * - Survivor lists
     - ``u_list0_ram``, ``u_list1_ram``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2
     - 2 each

Each macro sits behind a wrapper with the same ports on both kits (``rtl/ihp/``, ``rtl/sky130/``).
Read data are registered in the wrapper at the first rising edge after they are valid, so a read takes two cycles on both kits, although sky130 returns data after the falling edge.
On IHP the BIST inputs are tied off, ``A_DLY`` and ``B_DLY`` are tied to 1 and the bit masks are all ones.

Floorplan
---------

The die is a rectangle about 1.8 times as tall as wide.
The four partitions are stacked on the west edge, ``u_antenna0`` at the south, with 20.16 um channels between them that hold no rows and carry only wires and supply straps.
A strip of 24.96 um along the west edge holds the antenna port registers, each beside its partition's antenna pins, so every stream crosses the strip straight.
The east column holds the top logic, and the two list macros stand turned R270 along the east edge at the column's ends, pins to the west.
``u_antenna0`` and ``u_antenna1`` are placed R0 and ``u_antenna2`` and ``u_antenna3`` MX, so that every partition's bin and control pins sit at the end nearest mid-height, where the combine and the sequential test are placed.
The report pins, ``clk`` and ``rst_n`` are at mid-height on the east edge, the ring on the north edge and the scan pins on the south edge.

Inside a partition the data flows from west to east.
The south row holds the subcarrier buffer at the west and the reorder RAM at the east, pins north, and the north row holds the two delay-line RAMs, pins south, so the inverse transform sits between them.
The antenna pins are on the west edge above the subcarrier buffer.
All other pins are on the east edge, with control, clock and scan to the north and the bin path's outputs to the south, nearest their registers.

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - Partition
     - Metal2 to Metal5
     - Metal1 rails, Metal5 straps across the SRAMs, TopMetal1 straps that are the supply pins
   * - Top
     - Metal2 to TopMetal1
     - Metal1 rails, TopMetal1 straps, TopMetal2 straps that are the supply pins and join the partitions' TopMetal1 pins

The supplies are ``VDD`` and ``VSS``, and the SRAMs' ``VDDARRAY!`` joins ``VDD``.
The static IR-drop limit of 3% per rail is shared out between the levels, since their drops add: 1.5% for the partition from its TopMetal1 pins, and 1.5% for the top from its TopMetal2 pins.
The chip's grid feeds the top's TopMetal2 straps, and its own drop up to those pins lies outside both shares.

Outline
~~~~~~~

The outline was computed at RTL freeze from the synthesized netlists of both levels (``flow/common/outline.tcl``), with every flop counted at its scan equivalent. Since then the script keeps the frozen sizes and only reports the utilization that later RTL leaves in them.

- The partition's core is its cell area over 0.52, plus its macros with 10 um halos.
- The east column is the top's cell area over 0.50, plus the list macros with their halos.
- Die height = 2 x 3.78 um + 4 x (partition core height + 2 x 3.78 um) + 3 x 20.16 um.
- Die width = 24.96 um + partition core width + 2 x 0.96 um + 1.92 um + 3.84 um + column width + 0.96 um, where the 3.84 um corridor between the partitions and the column holds no cells and keeps vertical tracks free for the wires of the far partitions.
- The partition core height is solved so that the die height is 1.8 times its width, and rounded to the 3.78 um row.

.. list-table:: Outline from the synthesized netlists
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Cell area, flops as scan flops
     - 608,089 um2 (5,403 flops)
     - 427,932 um2 (4,482 flops)
   * - Macros with halos
     - 360,840 um2
     - 171,110 um2
   * - Area at the target utilization
     - 1,530,242 um2 at 0.52
     - 1,026,974 um2 at 0.50
   * - Result
     - core 1,715.52 x 892.08 um
     - column 280.80 um wide

The die is 2,029.92 x 3,666.60 um (7.443 mm2), 1.806 times as tall as wide.

Proposed outline for RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit f32f702 with this outline.
The limits hold it as goals: ``die_area_um2`` at most 1,545,100 for the partition, and at most 7,443,000 with ``die_height_um / die_width_um`` between 1.75 and 1.85 for the top.
A later RTL change needs a reason from a report, a review finding or a failing test, and its commit names that reason.
Changes to assertions and to the testbench are not design changes, but their commits name their reason too.
The last RTL changes of the first full pass (the partitions' scan outputs joined to the top's pins, the ring node's frame line made a packed vector) moved the top's cell area by 0.09%, from 428,331 to 427,932 um2, and left the die of the derivation above unchanged to the site.
The clock gating of release 1.2 brings the partition to 5,409 flops and 33,049 cells in synthesis, from 5,403 and 32,944, and the outline stays as frozen.

.. list-table:: Proposed outline
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,029.92 x 3,666.60 um (7,442,905 um2)
   * - Partition die, four stacked at the west edge
     - 1,717.44 x 899.64 um
   * - Antenna strip, corridor, column
     - 24.96 um, 3.84 um, 280.80 um wide
   * - Channels between partitions
     - 20.16 um

The routed layouts of the first full pass show the margin that this outline leaves.
After the clock tree, repairs and ECO rounds the partition's cells (656,287 um2) cover 56.1% of its core outside the macro halos, against 52% at the start, and the top's cells (479,190 um2, the antenna strip's included) 56.0% of the column, against 50%.
Both levels route with no overflow and no router marker, and timing closes at both corners in both modes, as the README's table gives with the runs.

Spare cells
-----------

From release 1.3 both levels hold groups of spare cells, so that a fix after the masks are made can keep every base layer and change only metal and vias.
The spares are not in the RTL.
The flow adds them to the placed layout, and an ECO rewires them as the integration notes describe ("Metal-only ECOs").

Groups
~~~~~~

A group holds 13 logic cells, a functionally complete set that includes two scan flops, and one tie cell of each value, 15 cells in all.
Its instances are named ``spare_<group>_<kind><n>``, where ``<group>`` numbers the groups of a level from ``g00`` and ``<n>`` counts the cells of one kind within the group from 0, for example ``spare_g07_nand1``.
Scripts, checks and sign-off's [frozen] table find every spare by the prefix ``spare_``.

.. list-table:: Cells of one group
   :header-rows: 1

   * - Kind
     - Cell
     - Instances
     - Inputs tied to
   * - ``inv``
     - ``sg13g2_inv_2``
     - ``inv0``, ``inv1``
     - low
   * - ``buf``
     - ``sg13g2_buf_4``
     - ``buf0``
     - low
   * - ``nand``
     - ``sg13g2_nand2_1``
     - ``nand0``, ``nand1``
     - high
   * - ``nor``
     - ``sg13g2_nor2_1``
     - ``nor0``, ``nor1``
     - low
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - ``aoi0``
     - high (``A1``, ``A2``, ``B1``)
   * - ``oai``
     - ``sg13g2_o21ai_1``
     - ``oai0``
     - high (``A1``, ``A2``, ``B1``)
   * - ``mux``
     - ``sg13g2_mux2_1``
     - ``mux0``
     - low (``A0``, ``A1``, ``S``)
   * - ``xor``
     - ``sg13g2_xor2_1``
     - ``xor0``
     - low
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - ``flop0``, ``flop1``
     - low (``D``, ``SCD``, ``SCE``, ``CLK``, ``RESET_B``)
   * - ``tielo``
     - ``sg13g2_tielo``
     - ``tielo0``
     - drives ``spare_<group>_low`` from ``L_LO``
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - ``tiehi0``
     - drives ``spare_<group>_high`` from ``L_HI``

Every input of a spare is on a tie net of its own group, and every spare output (``Y``, ``X``, ``Q``) is left unconnected.
A spare flop's clock is therefore low and its active-low reset asserted, so it sits in reset, is no clock sink, draws only leakage and leaves the clock trees as they are.
Both ties carry loads (22 on the low net, 10 on the high one), so an ECO that needs a constant of either value taps the group's existing tie net.
A group takes 250.4 um2 of cells, or 66.2 um of row.

The logic spares and the ties are under dont_touch, so repair never resizes or removes them.
The spare flops are not, because the tree builder refuses a dont_touch flop.

Regions and placement
~~~~~~~~~~~~~~~~~~~~~

Groups stand where the level's standard cells stand.
In a partition that is the core's rows outside the macro halos.
At the top it is the east column and the west antenna strip, since the strip's port registers and buffers are about 1.7 mm from the column.
Two groups stand in each partition's stretch of the strip, and they are members of the strip's region group (``antenna_ports``, region ``antenna_strip``), which the floorplan check accepts for ``spare_*`` cells.
The channels between partitions, the corridor beside them and the macro halos hold none.

The groups are placed in the placement stage, after the first global placement, scan stitching and the flow's constraint check, so every layout from ``2_place.def`` on contains them.
Their positions come from a greedy cover of the level's rows.
Points are taken every 20 um on the rows outside the blockages, and groups are added, the one that reaches most uncovered points first, until every point lies within 230 um of a group's centre.
A cell between the points is then within 250 um of the group's edge, wherever the later steps move it.
The candidate places are clear of macro halos, placement blockages and the 28.8 um tiles whose routes release 1.2 left fullest (its 2% busiest tiles by the fullest layer's share of tracks), so that an ECO wire can find tracks.
Around the units that hold the most control, where ECOs are most likely, a second cover of the placed cells of those units adds groups at a shorter distance: 175 um in the partition and 200 um in the column, where a closer cover would take the column's spares near the 2.5% area bound.

.. list-table:: Units with a second cover
   :header-rows: 1

   * - Level
     - Units
   * - Top
     - The scheduler, register file, sequential test, report queue and ring node
   * - Partition
     - The subcarrier buffer's control, and power and noise

Each group is one cluster over three adjacent rows (four in the 22 um wide strip), on legal sites, and is fixed.
The timing-driven placement, legalisation, repairs, ECO rounds and fillers that follow work around it, so a metal-only ECO never has to move a cell or a filler.

Distance bound
~~~~~~~~~~~~~~

Every standard cell of a level must lie within 250 um of a complete group, measured Manhattan from the cell's centre to the group's bounding box.

The bound comes from the longest wire that an ECO can add without a buffer.
A fix reaches the nearest group over at most 250 um and goes back to its load over as much again.
We take the two as one 500 um wire on the spare's output, which overstates the spare's load.
With the flow's wire values (2.07 ohm and 0.173 fF per um, the capacitance scaled by 1.12 at the slow corner) that wire has 1.04 kohm and 96.9 fF.
With one input of 5.3 fF at its end (``A`` of ``sg13g2_inv_2``, the largest among the spares) the spare drives 102 fF, and the wire's own Elmore delay is 0.056 ns.
The table reads each spare's delay and output slew from the slow Liberty at that whole load, with 0.5 ns of slew at its input (at ``CLK`` for the flop).
It adds the wire's delay to the delay, and 2.2 times the wire's delay to the slew, so the far-end slew is overstated too.
These are hand figures from the Liberty tables, not a timing run.

.. list-table:: A spare driving an ECO wire, slow corner
   :header-rows: 1

   * - Spare
     - Delay, 500 um
     - Slew, 500 um
     - Delay, 1,000 um
     - Slew, 1,000 um
   * - ``sg13g2_buf_4``
     - 0.50 ns
     - 0.31 ns
     - 0.76 ns
     - 0.80 ns
   * - ``sg13g2_inv_2``
     - 0.56 ns
     - 0.52 ns
     - 0.94 ns
     - 1.13 ns
   * - ``sg13g2_nand2_1``
     - 1.05 ns
     - 1.09 ns
     - 1.86 ns
     - 2.28 ns
   * - ``sg13g2_nor2_1``
     - 1.26 ns
     - 1.44 ns
     - 2.29 ns
     - 2.98 ns
   * - ``sg13g2_a21oi_1``
     - 1.28 ns
     - 1.45 ns
     - 2.31 ns
     - 3.00 ns
   * - ``sg13g2_o21ai_1``
     - 1.45 ns
     - 1.67 ns
     - 2.63 ns
     - 3.41 ns
   * - ``sg13g2_mux2_1``
     - 0.84 ns
     - 0.78 ns
     - 1.41 ns
     - 1.72 ns
   * - ``sg13g2_xor2_1``
     - 1.27 ns
     - 1.45 ns
     - 2.31 ns
     - 3.00 ns
   * - ``sg13g2_sdfrbpq_1``
     - 0.96 ns
     - 0.78 ns
     - 1.54 ns
     - 1.72 ns

At 500 um every kind stays within the Liberty's slew limit of 2.507 ns.
A buffer or an inverter then costs about 0.5 ns of the 7.23 ns period, and the weakest gate (``sg13g2_o21ai_1``) 1.45 ns.
A bound of 500 um would double the wire, and four of the gates would then break the slew limit.
The net that the ECO taps gains at most 250 um and one input.
For example, a ``sg13g2_nor2_1`` that already drives seven inputs over 250 um then sees 140 fF, and its far end 1.98 ns of slew, still inside the limit.

One free load
~~~~~~~~~~~~~

From release 1.3 every net other than a spare tie drives at most 7 loads, one less than the kit's Liberty limit of 8, because a metal-only ECO that taps a net adds a load and can add no buffer.
The clock tree's leaf clusters have at most 7 sinks, and fanout repair holds signal nets, the resets and scan enable to 7, which the constraints set as the maximum fanout.
Sign-off's electrical check holds fanout to 7 as well, since both levels' configurations set ``timing.max_fanout`` to 7.
A metal-only ECO uses up the free load of the nets that it brings to 8, so its own configuration allows 8, and the spare check still holds every other net to 7.
The spare tie nets are constant and under dont_touch, and are exempt.
The rule adds buffers, so power is checked again against release 1.2's goals.

Checks
~~~~~~

A spare flop has no clock and is on no chain until an ECO uses it.
The project's checks that trace clocks or chains therefore set apart a ``spare_*`` flop whose clock and other inputs are all on its own group's ties, and print how many flops they set apart.
Each still fails on any other flop that is unclocked or off its chain, which its bad input shows.

.. list-table:: Spare flops in the checks that trace clocks or chains
   :header-rows: 1

   * - Check
     - Spare flops
   * - Scan check (``make check-scan``)
     - Expected on no chain
   * - Floorplan check (``make flow-check``, ``make flow-check-bad``)
     - Left out of the chain count
   * - Gated-flops share (``make check-gated-flops``)
     - Counted neither as gated nor as ungated
   * - Flat timing (``make check-flat-timing``)
     - Their unclocked register pins are accepted, and no others
   * - The flow's constraint check, run again once the spares are placed (``make flow-constraints-bad``)
     - Their unclocked clock pins are accepted when every input of the flop is on its group's low tie

The gated-flops share of at least 90% per level is therefore taken over the functional flops alone, as in the synthesis figures of "Clock gating", which have no spares.

The spare check (``make check-spares``) holds the final layout of each level to the rules below.
It reports each level's greatest distance and its count of nets at 8 loads.
Its twin ``make check-spares-bad`` passes only when the check fails on three bad inputs: a spare output driving logic, a region with its groups removed, and a spare input left floating.

.. list-table:: Rules of the spare check
   :header-rows: 1

   * - Rule
     - Bar
   * - Groups
     - Every group complete, with the cells of the table above by kind
   * - Distance
     - Every standard cell within 250 um of a complete group
   * - Area
     - Spare cells at most 2.5% of the level's standard-cell area
   * - Inputs
     - Every spare input on a tie net of its own group
   * - Outputs
     - Every spare output unloaded
   * - Flops
     - Clock and reset on the group's low tie, and on no scan chain
   * - Fanout
     - No net other than a spare tie with 8 loads

Refused-arm flag
----------------

The host learns that an occasion has ended from its end report, and it usually arms the next occasion before that report arrives.
An arm written while an occasion runs is refused, and ``STATUS.ARM_REFUSED`` gathers the refusals of every occasion since it was last cleared and costs a ring read to see.
End report bit 38 is therefore the flag ``arm_refused``, which is 1 when some arm was refused because this occasion was running, so the host can arm again as soon as it sees the bit.
Release 1.3.1 added the flag to release 1.3's routed top as a metal-only ECO on five spare cells.
Its RTL and testbench patches (``eco/``), layout stage (``flow/ginan_prd_eco2/``), constraints and sign-off configuration (``ginan_prd_eco2``) stay in the tree, outside the build and CI, and run at commit 96ea460, and the run record "ECO 2: refused arms in the end report" lists the spares and nets that it used.
From release 1.4 the flag is part of the RTL, and both levels are laid out again.

An arm is decided in the cycle in which ``arm_pending``, the arm request registered once, is high.
It is accepted (``arm_accept``) when ``running`` is low and the configuration is valid, and refused otherwise.
The scheduler keeps the flag in one register, ``arm_refused_seen``, on the counter clock with the occasion's other flags.
An accepted arm clears it, ``arm_pending & running`` sets it, and the core reset clears it.
The counter gate's enable, ``running | arm_accept``, is high in every cycle in which the register can be set or cleared, and the gate's stability assertion holds the register with the others while no occasion runs or is accepted.

The end report takes the register together with the refusal of the cycle itself, at the report queue's push word:

- ``end_arm_refused = arm_refused_seen | (arm_pending & running)``
- push word = ``end_push ? {end_word[47:39], end_arm_refused, end_word[37:0]} : detection_word``

``end_push`` is high for one cycle, and ``running`` falls on the edge that ends that cycle.
An arm pending in the push cycle is therefore refused, and it is counted in the word that the queue takes on that edge.
An arm pending one cycle later finds ``running`` low, is accepted if the configuration is valid, and clears the register, so its occasion starts with the flag at 0 even when the push cycle set it.
Every arm refused during an occasion thus reaches that occasion's end report, and none falls between two end reports.
``end_word[38]`` stays 0 and is not read.

.. list-table:: Refused arms and bit 38
   :header-rows: 1

   * - ``arm_pending`` high
     - Outcome
     - Bit 38
   * - While the occasion runs, before its last decision
     - Refused
     - 1 in this occasion's end report
   * - In the settling cycles after the last decision (``drained``, ``settle_count`` below ``SETTLE_CYCLES``)
     - Refused
     - 1 in this occasion's end report
   * - While the end report waits for a free entry (``end_space`` low)
     - Refused
     - 1 in this occasion's end report
   * - In the push cycle (``end_push`` high, ``running`` still high)
     - Refused
     - 1 in the end report pushed in this cycle
   * - In the cycle after the push or later, configuration valid
     - Accepted
     - The new occasion's flag starts at 0
   * - With no occasion running, configuration invalid
     - Refused
     - Not counted. The counter clock is stopped, so the register holds until the next accepted arm clears it.

An arm refused while an occasion runs counts whatever its configuration, and ``STATUS.ARM_REFUSED`` still records every refusal.
A core reset clears the register with the rest of the occasion, which then sends no end report.
Releases up to 1.3 send 0 in bit 38.
The interface description gives these cases as the host sees them ("Refused arms in the end report").

Known limitations
-----------------

- An antenna that runs ahead of the others and loses a start completes its earlier share with the next repetition's first subcarrier if that subcarrier arrives before the next repetition opens. The ports can't tell it from a late 139th subcarrier. For the same reason a late antenna that loses a start also loses the repetition before, whose share it completed after the next opening.
- Clipped bins are left out of the noise sum rather than replaced, which lowers the floor by up to the share of clipped bins (a few in 256 for one strong user).

Partition port budgets
----------------------

Every partition port except the clock, the reset and the test pins is registered on both sides of the boundary, and the top's register for each port sits beside the partition's port group.
A crossing therefore has one whole cycle of 7.2338 ns, less the setup uncertainty of 0.22 ns, and we split it into an outside and an inside share.
The outside share is written into the partition's constraints as the input and output delay of its ports, counted from the partition's mean clock arrival.

.. list-table:: Outside share of a partition input, at the slow corner
   :header-rows: 1

   * - Part
     - Time
   * - Clock to output of the top's register (``sg13g2_dfrbpq_1`` driving about 200 um of wire)
     - 0.42 ns
   * - Buffer at the partition's port (``sg13g2_buf_4`` into 20 fF)
     - 0.26 ns
   * - Difference between the clock arrival at the top's register and the partition's mean arrival
     - 1.00 ns
   * - Margin for the top's placement and repair
     - 0.82 ns
   * - Outside share
     - 2.50 ns

The inside share is 7.2338 - 0.22 - 2.5 = 4.51 ns.
For most inputs it holds only the partition's input buffer, the wire to its port register and that register's setup time of about 0.2 ns.
``ctl_arm`` also passes through a gate or two into the clock enable registers of the buffer's read side and the transform, and ``ctl_root_start`` into the read side's, both on the free-running clock, which still leaves the partition ample room on its side.
Outputs are split in the same way, with 2.5 ns left for the top, and the partition's register and output buffer take well under 1 ns of the inside share.
The partition's ``rst_n`` is the top's synchronized core reset and gets the same 2.5 ns, so its release meets recovery and removal at every partition flop.
Hold is checked with a minimum delay of 0 ns at every port, as if the path outside took no time at all.

In shift mode the clock period is 40 ns.
The scan ports are joined to the top's scan pins without registers, so their outside share is the top's 10 ns plus 5 ns for the buffered route of up to 3 mm between the top's south edge and the partition's port group, 15 ns each way.
The tester drives ``rst_n`` on the shift clock, and it gets the same 15 ns.
The other ports keep their functional 2.5 ns.
