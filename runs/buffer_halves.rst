Buffer halves: every antenna writes into the half of the repetition that the top opened
=======================================================================================

Release 1.4 repairs how the antennas' subcarrier buffers follow the top's repetitions (interface description, "Repetitions and errors").

Cause
-----

Up to release 1.3.1 each partition switched its write half at every start that its own antenna sent, and cleared a half's complete flag only when its own start reopened that half.
The scheduler switched its open half at every repetition that it opened and sent that half to all four partitions as the read half.
Whenever an antenna's starts and the top's repetitions differed in number, after a lost, doubled or stray start, a missed repetition, or a start that came before the arm, that antenna wrote the other half from the one that the top read, and the half that the top read still held its complete data of an earlier repetition.
The root start took that data as valid, so the sequential test added the antenna's data of repetition k - 1 (or of repetition 1 again) into repetition k.

Fix
---

The scheduler decides each start in the cycle in which it reaches it, and sends every partition the half of the open repetition (``ctl_write_half``) and, per antenna, whether the start is written (``ctl_write_start``).
An antenna's first start in the open repetition is written, a second start in the same repetition is not, and once the last repetition has begun only first starts within 255 cycles of the opening start are.
The partition writes a repetition into that half, with its first word taking the half and enable straight from the ports, since the verdict arrives two cycles after the start, in the cycle of that word's write at the earliest.
A new repetition clears the complete flag of its half and ends a write still going into that half, and the scheduler drops the ready pulse of an antenna whose half reopened after its start by the same rule, three cycles behind the antenna input registers.

The first form of the repair ended every write that was still going on when any repetition opened.
A review of it (design review, cases W1 to W4) showed that this dropped an antenna 34 or more cycles behind the others from every repetition when its subcarriers were spread over the symbol, that a ready pulse could reach the scheduler for a share that the buffer refused, and that a late antenna's start into the last repetition was not written.
The second form, which release 1.4 carries, ends only a write into the half that reopens.

Tests
-----

The testbench's ``start_faults`` run plays seven generated case folders, each occasion from a core reset, with every subcarrier sent in its own cycle and with its own start, and checks every report and ``STATUS`` against the reference model, which follows the interface's rules: ``lost_start`` (each antenna in step, two of them 60 cycles ahead and two 60 behind), ``missed_repetition``, ``second_start``, ``stray_start``, ``early_start`` (the arm decided 3 to 6 cycles before one antenna's first start, and 20 cycles after a start 100 cycles ahead of the others), ``late_writes`` (design review, cases W1 to W3) and ``start_faults``, one occasion with a lost start, a missed repetition, a second start and a stray start, which the sky130 comparison also plays.
The setup is the one of the fault reports: one root, five repetitions (four in the arm cases), every first-repetition peak kept to the last repetition and reported there with its statistic, so each report shows what every repetition added.
The generator checks that each antenna's share shows in the reports, so a share fed from the wrong repetition changes a report.

.. list-table:: ``start_faults`` run (Verilator, 12 bench runs)
   :header-rows: 1

   * - RTL
     - Result
   * - Release 1.3.1 (release 1.3's ``rtl/`` with the ECO's patch)
     - Fails: the first wrong word is ``report 0: expected 540100001a8a, got 540100001a89`` (``lost_start``, antenna 0). A four-state run of the same folders gives 258 errors: every occasion of ``lost_start``, ``missed_repetition``, ``second_start``, ``stray_start``, ``early_start`` and ``start_faults``, and 3 of 4 of ``late_writes``, whose fourth has no start fault.
   * - First form of the repair (cc51b67)
     - Passes all but ``late_writes``, which loses 16 reports in one occasion and gets 16 wrong in another
   * - Release 1.4 (1ad9abb and later)
     - Passes, with the other eleven runs
