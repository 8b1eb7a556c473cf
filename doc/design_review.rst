Design review
=============

The plan was reviewed against the requirements alone by working concrete cases through it and recomputing its budgets.
A second pass over the plan produced cases B1 to B6.
Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The reorder RAM written bit-reversed and read in natural order, in one 256-word bank, rewrites words before they are read (120 bins lost per root) and addresses 16 palindromic words on both ports in one cycle.
     - high
     - The address map alternates every root, and each write goes to the address read one cycle earlier.
     - RTL assertion on same-address access; every bin compared with the model in ``workload``
   * - R2
     - A survivor at bin 0 needs P[255], which leaves the partition 255 cycles after P[0], so the 8-cycle bin path is missed or the list order breaks.
     - high
     - A head beat carries P[255] and the noise sum one cycle before bin 0, and the top keeps P[0] for bin 255.
     - ``collisions`` (survivors at bins 0, 1, 254, 255 of consecutive roots); RTL assertion on the 8-cycle bin path
   * - R3
     - With ``REPETITIONS`` = 1, first-repetition peaks go into a list that is never read, and nothing is reported.
     - high
     - First-repetition candidates pass through the decision stage with repetition 1's thresholds.
     - ``single_repetition``
   * - R4
     - With ``rpt_ready`` low over the end of an occasion, the queue's gate closes with the occasion, and reports repeat or leak into the next occasion.
     - high
     - The queue's gate opens on a push or a pop, and the occasion ends only once its end report is queued.
     - ``backpressure``
   * - R5
     - A subcarrier buffer behind the partition's root gate closes with half a repetition captured, so the next occasion starts on stale data or flags an error on a clean stream.
     - medium
     - The write side has its own gate from arming, arming clears the capture state, and only repetitions started after the arm are used.
     - ``two_occasions``
   * - R6
     - The frequency-domain root without the offset of the n(n+1) form peaks at the wrong bin (192 for u = 2).
     - high
     - The recursion is specified so that the root matches the transform of the time-domain root up to a constant phase.
     - Model self-check over all 138 indices; bin-0 peak in the model tests
   * - R7
     - The noise floor sent at the end of a root arrives 250 cycles after the root's first comparison, and averaging over k repetitions needs a divider.
     - medium
     - The noise is summed on the write side and sent in the head beat, and the running sums keep 1/k inside the factors.
     - Every decision compared with the model in all runs
   * - R8
     - The outline did not close: the east column came out 0.16 mm wide and the top at 75%, and neither partition macro row fitted.
     - high
     - The die is solved with the column width as the unknown, with scan area counted, list macros at the column's ends and two north rows where needed.
     - Floorplan script and the floorplan check in CI; placement record in runs/
   * - R9
     - The outline sized before scan swap starts placement near 59%, and SRAM input hold adds delay cells.
     - medium
     - The outline counts every flop at its scan equivalent and leaves room for hold cells.
     - Utilization measured on the placed, scan-swapped database
   * - R10
     - The kit's SRAM views exist at -55 C only, while the fast corner is -40 C.
     - low
     - The fast corner pairs the cells' -40 C library with the SRAMs' -55 C views, as the specification states.
     - Sign-off timing at the fast corner
   * - B1
     - One antenna loses a subcarrier in repetition 5 of 12. Its ready never comes, the scheduler waits for all four, the occasion never ends, and the next arm is refused.
     - high
     - A repetition is processed once all four antennas complete it or 64 cycles after the first does. An incomplete antenna feeds zeros to that repetition. A repetition timeout ends the occasion with a flag if the stream stops.
     - ``errors``; model test of the lost subcarrier
   * - B2
     - Zero padding an untapered 139-point root leaves sidelobes at bins 3 and 253 at 4.5 times the mean, which enter as extra peaks and are accepted as a second preamble.
     - high
     - A Hann taper is applied to the subcarriers before the rotation.
     - Model test that one strong preamble gives exactly one report; ``single_repetition``
   * - B3
     - The noise sum over all bins equals the received energy, so a user 20 dB weaker than another on the same root sits at only 1.4 times the floor.
     - high
     - Bins above a clip level, a multiple of the mean bin power known from the input energy, are left out of the noise sum.
     - Model test with two users at cyclic shifts 0 and 34; ``workload``
   * - B4
     - With ``NCS`` = 13 and ten windows, sixteen roots give 320 first-repetition entries for a 256-entry list, which wraps and breaks the list order.
     - medium
     - An arm is refused when ``ROOTS`` x ``WINDOWS`` x ``PEAKS_PER_WINDOW`` exceeds 256, and the entry count has nine bits. With one peak per window, as built, sixteen roots of sixteen windows fill the list exactly.
     - ``list_full`` (exactly 256 entries); model test of the refusal rule with two peaks per window
   * - B5
     - Equal window parts of 256 bins do not follow the cyclic shifts, so two users of one shift can crowd out a user of the next.
     - medium
     - ``NCS`` is a register, and the windows follow the cyclic shifts on the delay axis.
     - Model test with ``NCS`` = 13 and ten windows
   * - B6
     - With ``REPETITIONS`` shortened and the factors left for twelve, a survivor between the thresholds on the last repetition is neither accepted nor dropped.
     - medium
     - On the last repetition the drop factor is ignored, and every survivor below the accept threshold is dropped.
     - ``two_occasions`` (four repetitions with default factors); model test

A review of the first full pass produced cases F1 to F3, on the verification and the documents rather than the plan.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - Eight mutants survive the mutant checks of both levels (the root clock gate's enable stuck at 1, the reset synchronizer's ``test_mode`` condition, the ``ROOT_INTERVAL`` compare, the noise accumulator's enable, and four at the partition), and the reasons given for them had not been tested.
     - medium
     - A ``core_reset`` run whose release falls under a ring frame now catches the reset synchronizer's mutant. A side-by-side simulation of each other survivor against the design found no port difference, and each has a written argument. The root gate's property is not visible at the ports, so an own check reads the gates.
     - ``core_reset``; ``make check-root-gates`` and its bad-input twin; ``runs/surviving_mutants.rst``
   * - F2
     - A core reset in the cycle after a list head match, or after a head beat at the combine, fires a next-cycle assertion in the simulator at the next gated clock edge, after the reset has ended.
     - low
     - The two checks read a flag that the reset clears, and the ``core_reset`` run cuts at the reset times that fired them.
     - ``core_reset``; ``+reset_sweep=264`` outside the committed runs; ``runs/reset_sweep.rst``
   * - F3
     - The kit's extra DRC rules are not run on the flat top.
     - low
     - None needed. The sign-off command leaves them out of a release above 10,000 cells, so this is its release rule and not open work. The partition's own runs include them.
     - Clean run of d7197be (partition with the extra rules); release 1.0

A review of release 1.0's hand-off, read as a chip integrator would, produced cases H1 to H5.
None needed an RTL change, and release 1.0.1 carries the fixes.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - H1
     - Every handed SDC sources the sign-off command's helper for its port budgets, so it can't be read on a machine without that command.
     - high
     - The hand-off writes one SDC per level, mode and corner with the port delays as numbers, taken at the clock arrival of the register that sign-off referred them to at that corner. The project's own constraints keep the helper.
     - ``make check-handoff-sdc`` (setup and hold WNS of every handed SDC in a plain timing session against sign-off's, within 2 ps) and its bad-input twin; ``runs/handoff_sdc.rst``
   * - H2
     - The top's Liberty was written from the flow's nominal extraction, so its arcs were up to 0.3 ns off sign-off's parasitics at the slow corner, and neither its Liberty nor its LEF was compared with anything.
     - high
     - The top's models are written, one corner a session, from sign-off's SPEF of the same layout.
     - ``make check-views`` (every port arc against an sta run on the handed netlist and SPEF; both levels' LEF pins against their GDS) and its bad-input twin; ``runs/handoff_views.rst``
   * - H3
     - The top's TopMetal2 straps stopped 0.96 um inside the west and east edges under an obstruction over the whole outline, and the IR check held the 2,030 um straps ideal along their length.
     - medium
     - The straps run to both edges, with a supply pin at each end only, so the chip joins them end on and the IR check feeds them there (0.272% against the top's 1.5% share).
     - ``make check-supply-pins`` and its bad-input twin; sign-off ir check
   * - H4
     - The flow timed both corners on one nominal extraction of its own, so every build's first sign-off run missed setup at the top by about 0.28 ns and needed two ECO rounds.
     - medium
     - Estimates and extractions are scaled per corner as sign-off's, and the routed stages are extracted in OpenROAD as sign-off does. The flow's final slack now equals sign-off's within 1 ps on register paths and 9 ps on input ports, and the second ECO round changes nothing.
     - ``runs/flow_timing.rst``
   * - H5
     - The specification gave no minimum assertion time for either reset, and the combine's check "bins that do not start with bin 0" used ``$past`` across a gated clock, with the same exposure to a core reset as the two checks of F2.
     - low
     - ``rst_n`` must stay low for 13 ``clk`` cycles, so that the ring node's core-ready synchronizer sees the core in reset on the two ``ring_clk`` edges before its release at any phase, and ``ring_rst_n`` for 1 ns. The reset runs use exactly these times. The combine's check reads a flag that the reset clears.
     - ``core_reset``, ``ring_reset`` and ``+reset_sweep=264`` at the minimum times; the rewritten check fired on a bad input in a scratch copy (``runs/reset_sweep.rst``)

Release 1.1's functional ECO changes when the partitions stop taking subcarriers, so that an input error in the last cycles of an occasion reaches its end report.
Its hazards were worked through case by case, which gave cases E1 to E4.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - An input error on a subcarrier that the partitions take in their last cycle needs three registers to reach the scheduler, one more than the edges left before the end word is loaded, so it would set ``STATUS.INPUT_ERROR`` only.
     - high
     - The end word's flag is the OR of the occasion's flag and the top's four input error registers, so the last error taken is in time with no cycle to spare, and ``STATUS.INPUT_ERROR`` rises on the edge on which ``STATUS.RUNNING`` falls.
     - ``end_window_errors`` (an error at each of the last eight port cycles before the stop and three after, each checked in the end report and ``STATUS``); the ECO configuration's fault run with release 1.0.1's scheduler
   * - E2
     - An arm written in the end window, while ``STATUS.RUNNING`` is still high, could reopen capture for the ending occasion or start the next one with the old capture state.
     - medium
     - None needed. The arm is refused while the occasion runs, as in release 1.0.1, and an arm accepted after ``STATUS.RUNNING`` falls clears the capture state and opens capture again.
     - ``end_window_arm``
   * - E3
     - A core reset in the end window, or a ring reset there, could leave capture closed or the end report half written.
     - medium
     - None needed. A core reset clears the capture enable and the whole occasion, and the next arm opens capture. A ring reset leaves the core domain alone, so the occasion ends with its own flags.
     - ``end_window_core_reset`` (an access and a subcarrier in the first cycle after the reset ends); ``end_window_ring_reset``
   * - E4
     - With the report queue full the end report waits, and subcarriers and errors keep arriving while it waits.
     - medium
     - Capture has stopped before the end report waits, so nothing that arrives then is flagged. The flag holds every error taken before the stop.
     - ``end_window_held``; ``end_window_timeout`` for an occasion that ends on the timeout with a late error

Release 1.2's power recovery, which puts the top's configuration and occasion logic and four units of each partition behind clock gates of their own, was reviewed in the same way and gave cases P1 to P4.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - The front end gated by one window of 139 subcarrier cycles changes the bin powers. Root 0 of a repetition reads the half that has just been switched and has no prefetch, so word 0 arrives two cycles into the window and subcarriers 0 and 1 enter stale. The root generator loads at the root start, before the window opens. When the window closes, the rotation still holds subcarriers 137 and 138, and a gated output register repeats subcarrier 138 where zeros belong.
     - high
     - Each unit is gated over its own span, offset by its latency, with an enable decoded from the partition's root cycle counter and registered one cycle early. The zero padding is applied after the last gated register.
     - The locked testbench's model comparison of every bin (``workload``, with back-to-back roots and repetitions); the partition's span assertions, each seen to fire in a scratch copy with its enable tied to 1, held one cycle longer and closed one cycle early (``ring_reset``)
   * - P2
     - Occasion A runs with ``ROOTS`` = 16 when the host writes the roots of occasion B, sets ``ROOTS`` = 11 and arms. The arm is refused, but a copy gate that opens on every arm loads B's configuration into A in mid-occasion.
     - medium
     - The copy gate's enable is the accepted arm, the same term that loads the copy.
     - The locked testbench's arms during an occasion (``two_occasions``, ``end_window_arm``); the RTL assertion that the copy stays stable without an accepted arm
   * - P3
     - Idle power must fall by 8 mW, but the partitions' idle power is already behind closed root gates and the SRAMs are outside the standard-cell figure, so the whole cut must come from the top's own 14.6 mW. The first estimate lands near 11.4 mW, and 287 mW at full load is only a 4.9% cut.
     - medium
     - The full-load target is 286.8 mW, and every candidate is budgeted from release 1.1's per-instance power before any change, the top's partition-facing port registers included.
     - The power breakdown run before the changes (run record of the power recovery); the idle check (``make check-idle-power``) and sign-off's power check after them
   * - P4
     - A mutant that ties a new gate's enable to 1, or holds it open one cycle longer, changes nothing at the ports, so the locked testbench passes and the mutant survives.
     - medium
     - An RTL assertion beside each new gate states its open condition, written apart from the enable logic.
     - Each assertion seen to fail in a scratch copy with its enable tied to 1 and held one cycle longer (the whole locked testbench at the top, ``ring_reset`` in the partition); sign-off's mutant check, which simulates without the RTL assertions, with its survivors on the new gates listed with reasons in the run record of the power recovery

Release 1.3's spare cells were reviewed against the project's own checks, sign-off's checks and a later metal-only ECO, which gave cases S1 to S5.
The cell kinds, the tie nets' fanout, structure, equivalence, LVS, the four-state reset check and power annotation gave no failing case.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - Every group's two spare scan flops are on no chain, so the scan check reports them as faults at both levels, and the floorplan check's chain count fails in CI from the first placement with spares. Spares placed before stitching stop the stitcher, which traces a spare's clock to a tie pin.
     - high
     - The spares are placed after scan stitching and the constraint check. Both chain checks set apart ``spare_*`` flops whose inputs are on their own group's ties, print how many, and still fail on any other flop off its chain.
     - ``make check-scan`` and ``make check-scan-bad``; ``make flow-check`` and ``make flow-check-bad`` (a functional flop off its chain)
   * - S2
     - The gated-flops check traces each flop's clock to a port, ends at a tie cell for every spare flop, and fails on untraced clock pins. Counted as ungated, the 40 flops of 20 groups would take the top's own share from 90.3% to 89.5%.
     - high
     - Spare flops get no clock and are set apart in the share by name and tied clock, as the specification states.
     - ``make check-gated-flops`` with its bar of 90% per level, and ``make check-gated-flops-bad``
   * - S3
     - Flat timing fails on any warning of the setup check, and every spare flop gives an unclocked register pin. The flow's constraint check stops the same way if it runs after the spares.
     - high
     - Unclocked register pins are accepted only on ``spare_*`` flops whose clock is on their group's tie, and fail on any other.
     - ``make check-flat-timing`` on the layouts with spares, and ``make check-flat-timing-bad`` with a functional flop's clock cut; the flow's constraint check after the spares are placed, and ``make flow-constraints-bad`` with a functional flop's clock cut
   * - S4
     - The top's antenna input registers, port buffers and strip clock trees sit in the west strip, 1.74 mm from the east column. With groups in the column alone the 250 um bound fails, and an ECO on the antenna input path would need a 1.7 mm wire with no buffer.
     - high
     - Two groups stand in each partition's stretch of the strip as members of the strip's region group, and the floorplan check accepts ``spare_*`` cells there.
     - The spare check's greatest distance per level (``make check-spares``); ``make flow-check`` on the top
   * - S5
     - Clock leaves are clustered to 8 sinks and the library allows 8 loads, so a spare flop joined to the nearest leaf makes 9 and fails the electrical check. Reset, scan-enable and signal nets built to 8 have the same fault, and a metal-only ECO can add no buffer.
     - high
     - Every net other than a spare tie keeps one load free, with leaves of at most 7 sinks and fanout repair to 7. The extra buffers' power is checked against release 1.2's goals.
     - The spare check's count of nets at 8 loads (``make check-spares``, ``make check-spares-bad``); sign-off's electrical check with ``timing.max_fanout`` = 7; sign-off's power check and ``make check-idle-power`` against 286.8 mW and 10.0 mW

Release 1.3.1's metal-only ECO, which reports refused arms in bit 38 of the end report, was reviewed against the scheduler's arm pipeline, the report queue, the testbench's runs, the spares as placed and the ECO's sign-off configuration, which gave cases E1 to E3 of release 1.3.1.
A normal occasion, refusals in mid-occasion, in the settling cycles and while the end report waits, a refusal for an out-of-range configuration with no occasion running, back-to-back occasions, a core reset in mid-occasion, the counter clock's enable, shift mode, the gated-flops share, the spare mix, setup and the sky130 comparison gave no failing case.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - An arm is written so that ``arm_pending`` is high in the cycle of ``end_push``. ``running`` is still high, so the arm is refused, but a flag register holds only the refusals of earlier cycles and is set one cycle after the push. The end report says 0, the host takes its arm as accepted and waits, and no occasion runs. Loading the flag into ``end_word`` instead misses the refusal in the push cycle too, and needs a second register that the ECO's one spare flop cannot match, so equivalence fails.
     - high
     - Bit 38 is the flag ORed with ``arm_pending & running``, selected at the queue's push word by ``end_push``. ``end_word[38]`` stays constant.
     - The patched testbench's ``end_window_arm``, whose sweep of arm leads crosses the push cycle, with the model's flag checked in every end report
   * - E2
     - The clock leaf, reset and scan-enable nets and the flop outputs that the ECO taps carry 7 loads after release 1.3. Each tap makes 8, so sign-off's electrical check under a max fanout of 7 in the constraints and in ``timing.max_fanout``, and the spare check's rule of no net at 8, fail on the ECO'd top.
     - high
     - The ECO taps a net of at most 6 loads wherever one carries the signal, and names each net that it brings to 8 in its list of used spares with the reason. The ECO's mode constraints and configuration take the library's limit of 8, and the spare check still holds every other net to 7.
     - Sign-off of ``ginan_prd_eco2`` (electrical check at a max fanout of 8); the spare check on the ECO'd top, and on its bad input with an unlisted net at 8
   * - E3
     - The ``registers`` run arms during its timeout occasion and builds its expected end word with bit 38 at 0, so a testbench patched only in ``two_occasions`` and the end-window arms fails on the correct ECO'd netlist.
     - low
     - Every expected end word is built with the model's flag, and every run that arms during an occasion is named. Later occasions check that an accepted arm clears the flag.
     - At commit 96ea460: the patched testbench on the patched RTL (``make eco2-bench``) and on the ECO'd routed netlist, and the fault run of release 1.3's RTL against the patched testbench, which must fail. From release 1.4 every run of the testbench sets bit 38 for the arms that it writes during an occasion

Release 1.4's repair of the buffer halves, in which every antenna writes a repetition into the half that the scheduler opened it in, was reviewed by working starts through the register stages from the top's antenna input registers to the partitions' buffers, cycle by cycle, which gave cases W1 to W4.
The arm boundary, starts of several antennas in one cycle, the 255 and 256 cycle boundary, two starts of one antenna in consecutive cycles, the readiness delay, the end of an occasion, a core reset, the clock gates and test mode gave no failing case.
Repetitions that open faster than they are processed were not worked through, and behave as before the repair.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - Antenna 3 starts 40 cycles after the others, with its 139 subcarriers spread over the symbol. The other antennas open the next repetition at T + 4608, two cycles before antenna 3's 139th subcarrier, and the first form of the repair ends every write that is still going on at an opening, so antenna 3 contributes zero to every repetition from a skew of 34 cycles on, with no error flagged. One stray start likewise cost all four antennas a repetition.
     - high
     - An opening ends only a write into the half that it reopens, and blocks only that write's complete flag.
     - ``start_faults`` (skewed antenna with spread subcarriers, stray start while the other antennas are still writing)
   * - W2
     - All antennas take one subcarrier every other cycle, and a stray start on antenna 0 opens a repetition two cycles before the others' 139th subcarrier. Their ready pulses reach the scheduler while their buffers refuse the complete flag, so a repetition that no buffer holds as complete is processed and counted.
     - medium
     - The scheduler drops a ready pulse of an antenna whose half reopened after its start, in the frame three cycles behind the antenna input registers, where the pulse and the start events of the same port cycle line up, so its rule is the buffer's.
     - ``start_faults`` (stray start near the 139th subcarrier)
   * - W3
     - Antenna 3 starts 255 cycles after the others in the last repetition, which the 64-cycle window has already begun, so its start was not written and it contributed zero to every root of that repetition, unlike any other repetition.
     - low
     - First starts up to 255 cycles after the opening start are written after the last repetition has begun, and only openings stop.
     - ``start_faults`` (late antenna in the last repetition)
   * - W4
     - A stray start comes less than 256 cycles before the stream's next start, which then joins the stray's repetition, so antenna 0's real start is a second start and is not written. The interface's row for the stray start said that every antenna contributes its own data to the next repetition.
     - low
     - The interface's row gives this case.
     - Interface description, "Repetitions and errors"

Release 1.5 keeps every antenna's share state in the scheduler, holds a share that completes shortly after the next opening, and never opens a repetition in a half that is in use.
It mends two cases that release 1.4 left: a lost subcarrier followed by a lost start, whose next repetition's first subcarrier completed the earlier share, and a stray start with several roots, after which the stream's next start reopened the half whose repetition was still being processed.
Two rounds of review worked concrete streams through the documents and the RTL, each confirmed in simulation with the testbench against a stream in which the faulty antenna's data is simply left out, which gave cases W5 to W11.
The end-report and detection latencies, the arm boundary, core resets and second starts near the arm were not worked through again.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W5
     - A stray start on antenna 0 in the middle of repetition R, while the other antennas send their 139th subcarrier of R one or two cycles before the stream's next start, or 30 cycles after it when they run 100 cycles late. The first form counted a half as in use only from 3 cycles after its first share completed, so the stream's start opened the next repetition in R's half and R was lost on every antenna.
     - high
     - The older half is also in use while one of its shares is still being written, up to ``SYMBOL_CYCLES`` + 255 cycles after it opened. The stream's start then reuses the stray's half, and R's late shares are held and count from their antennas' next starts.
     - ``start_faults``, ``late_antennas`` occasions 1 to 3
   * - W6
     - A stream with no fault, antenna 0 on time and antennas 1 to 3 running 100 cycles late, with their 139th subcarrier 30 cycles after the next opening. The first form held their shares until their next starts, while the 63-cycle window had already sent the repetition ahead, so they contributed zero to its first root, and to all of it with one root. Release 1.4 counted them.
     - high
     - The window never closes a half while one of its shares is held, and a held share also counts 256 cycles after the opening. A processed half is free 160 cycles after its last root starts instead of 271, which covers the root's reads and keeps a repetition that waited for a held share within the symbol.
     - ``start_faults``, ``late_antennas`` occasion 4, and ``opening_bounds`` for the 160 cycles
   * - W7
     - An antenna 40 cycles behind, whose 139th subcarrier comes after the next opening, loses that repetition's start. Its held share is discarded by the first subcarrier without a start, so it loses the previous repetition too, which the lost-start row did not say.
     - medium
     - The ports can't tell this from a lost 139th subcarrier followed by a lost start, so the antenna contributes zero. The interface's lost-start row and the known limitations give the case.
     - ``start_faults``, ``late_antennas`` occasion 5
   * - W8
     - With 16 roots at 4,352 cycles a symbol, antenna 0 leads by 255 cycles and sends a stray start. In the first form the interrupted repetition kept its half 22 cycles into the next symbol, so antenna 0's next start opened nothing.
     - medium
     - The shorter hold of a processed half (W6) leaves the half free before the next symbol.
     - Review simulation at 16 roots
   * - W9
     - A share held by a late antenna keeps repetition k waiting, while the next repetition's subcarriers all come within 180 cycles and its window closes first. The newer repetition went ahead of k, and with k the occasion's last repetition k was never processed, also on a fault-free stream.
     - high
     - The newer half is declared only while the older one is not waiting, so repetitions go ahead in the order in which they opened.
     - ``start_faults``, ``late_antennas`` occasion 8 and ``late_roots`` occasion 2 (the late antenna misses the next repetition)
   * - W10
     - An antenna loses a subcarrier of one repetition and the start of the next, whose second subcarrier comes 259 cycles after the opening. The held share counts 256 cycles after the opening, with 138 subcarriers and the next repetition's first one.
     - medium
     - Two faults and a sparse repetition. A held share must count at some point when its antenna falls silent (a missed repetition after a late share), and the interface and the known limitations give the bound.
     - ``start_faults``, ``late_antennas`` occasions 6 and 7 (the second subcarrier 3 cycles before and after the edge on which the held share counts)
   * - W11
     - With 16 roots at 4,352 cycles a symbol and no fault, a held share and two antennas running 250 cycles late let the next repetition overtake the held one (W9), so the held one's half was still being processed at the stream's next start, which opened nothing while two antennas were writing the newest half.
     - high
     - W9's fix. The late antennas then contribute zero only to the roots that start before their shares complete, as the interface gives (from the second root here).
     - ``start_faults``, ``late_roots`` occasion 1
