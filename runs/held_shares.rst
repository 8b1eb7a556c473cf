Held shares and halves in use: the buffer halves of release 1.5
==================================================================

Release 1.4 made every antenna write a repetition into the half in which the top opened it.
Two cases of one cause were left, and both fed wrong data into the sums, or dropped correct data, for a legal stream with one fault (interface description, "Repetitions and errors").

Cause
-----

Case 1, a lost subcarrier and then a lost start.
Antenna a sent 138 subcarriers of repetition 2 and then repetition 3 without its start.
Its write went on into repetition 2's half after repetition 3 opened, so repetition 3's first subcarrier completed the share, and repetition 2's third root, which started after that, read 138 subcarriers of repetition 2 and one of repetition 3.
With three roots, span 560 and SYMBOL_CYCLES 1024, release 1.4 gave ``expected 0x508100000f0e, got 0x508100000f8a`` on report 31 for antenna 0.

Case 2, a stray start with several roots.
A stray start 700 cycles into repetition 2 opened a repetition of its own in the other half, which no antenna completed.
The stream's start of repetition 3, 324 cycles later, opened the next repetition in repetition 2's half while repetition 2's third root was still to come, so the partitions cleared that half's complete flag and every antenna contributed zero to that root.

In both cases a decision that only the whole stream shows was taken by each partition from its own half and complete flags.

Fix
---

The scheduler now keeps every antenna's share state (its half, whether it is being written, held or complete), three cycles behind the antenna input registers, where a share's ready pulse, an input error and the start events of one port cycle line up.
Each root start carries one flag per partition, ``ctl_share_valid``, which says whether that antenna's share of the half that the root reads counts, and the partition streams zeros when it doesn't.
The partitions write a repetition from the verdict on its start until the antenna's next start and keep no complete flags.

- A share whose 139th subcarrier comes up to 255 cycles after the next repetition opened is held. It counts on the antenna's next start, or 256 cycles after the opening, and a subcarrier without a start discards it. After a lost start that subcarrier is the next repetition's second one, so case 1 gives zero to both repetitions.
- An opening never takes a half that is in use: a half whose repetition waits or is being processed, or the older half while one of its shares is still being written. The opening then takes the newest repetition's half again if at most one antenna is still writing there, as after a stray start, and otherwise opens nothing. In case 2 the stream's start reuses the stray's half, and every antenna keeps its data.
- A processed half is free 160 cycles after its last root starts, which covers that root's reads of the buffer.
- The 63-cycle window never closes a half while one of its shares is held, and repetitions go ahead in the order in which they opened.

The first form held a share until the antenna's next start and counted a half as in use only from its first completed share.
Two rounds of review (design review, cases W5 to W11) found that a stray start could still cost the other antennas a repetition whose last subcarriers were on their way, that late antennas on a fault-free stream lost the first root to the 63-cycle window, and that a newer repetition could overtake a held one and leave it unprocessed.
The second and third forms mend these, and each case is a test.

Tests
-----

The testbench's ``start_faults`` run plays twelve case folders, the five new ones after release 1.4's seven: ``held_shares`` (case 1 on each antenna, and a late antenna whose held share counts at its next start), ``stray_roots`` (case 2 on each antenna, and a stray start that opens nothing while every antenna writes), ``opening_bounds`` (a held share or an opening a few cycles either side of each bound), ``late_antennas`` (the review's stray starts, late antennas on a fault-free stream, a late antenna's lost start, and a held repetition that the next one must not overtake) and ``late_roots`` (sixteen roots at 4,352 cycles a symbol).
Every report is checked against the reference model, which follows the interface's rules and refuses to decide within two cycles of a bound.
``second_start`` and ``stray_start`` gained occasions in which an antenna's start comes after its 139th subcarrier, or opens nothing while both halves are taken, and its later subcarriers must stay out of its unread share.

Up to release 1.4 the partition's sign-off description ran neither the start faults nor the end window, so the partition's mutant check never met them and left two mutants of the buffer's write enable alive (the enable held high after a start that is not written).
The partition's bench now runs ``+test=idle +start_faults`` and ``+test=errors +end_window`` as the top's does, and the check catches both (``signoff run signoff/ginan_antenna.toml --only lock,design,bench,coverage,mutants``: 5 passed, six survivors left, none in the buffer's write side).
The new occasions fail with either mutation applied by hand (first wrong word ``second_start`` report 68: ``expected 5401c0001ebe, got 5401c0002d7f``).

.. list-table:: ``start_faults`` run on each form of the RTL
   :header-rows: 1

   * - RTL
     - Result
   * - Release 1.4 (beea3bb)
     - Fails, 440 errors in the simulator. ``held_shares`` report 32: ``expected 5094c00015ad, got 5094c0001694``. ``stray_roots`` report 32: ``expected 50814000f0ad, got 5081400082f7``.
   * - First form (e862649)
     - Fails, 160 errors: ``late_antennas`` and three occasions of ``opening_bounds``
   * - Second form (6bcd328)
     - Fails, 288 errors: ``late_antennas`` occasion 8 (report 119) and both occasions of ``late_roots``
   * - Release 1.5 (df58247 and later)
     - Passes, with the other eleven runs (``make bench``: 12 passed)

Layout
------

The scheduler's share state added about 180 cells to the top.
With 15% of Metal2's capacity held back from global routing, the first form left one vertical edge one track over (16 on 15) beside the configuration copy, so the top now holds back 10%.

.. list-table:: Top layouts (flow extraction, after the flow's ECO round)
   :header-rows: 1

   * - Commit
     - Setup WNS, slow
     - Hold WNS, fast
     - Cells
   * - 8593fc3 (first form, Metal2 at 10%)
     - 0.390 ns
     - 0.084 ns
     - 27,008
   * - 6bcd328
     - 0.149 ns
     - 0.083 ns
     - 27,295
   * - df58247
     - 0.201 ns
     - 0.085 ns
     - 27,740

The worst setup path before the ECO round is the ring-to-core register read (``u_ring_node.core_address`` into ``u_register_file.core_read_data``), as in release 1.4, and the round mends it in each layout.

Not covered
-----------

- The end-report and detection latencies, the arm boundary, core resets and second starts near the arm were not worked through again by the review.
- No testbench case has a half freed, or a wait ended, by a discarded hold, and none holds a share while its repetition queues behind a running one. The model covers both in its own tests.
- The cut-off of ``SYMBOL_CYCLES`` + 255 cycles for a share still being written in the older half is tested in the model only.
