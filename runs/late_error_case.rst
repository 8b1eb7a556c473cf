Late input error in the sky130 comparison
=========================================

Release 1.1 stops the partitions' capture once the occasion has drained, a few cycles before the end report is queued, and puts every input error that they flag into the end report.
The sky130 comparison now runs a second occasion, ``late_error``, whose stream puts a 140th subcarrier on antenna 1 in the last cycle in which the partitions still take one.
Release 1.1 must flag it in the end report (bit 40), and release 1.0.1 set only ``STATUS.INPUT_ERROR`` for it.

Finding the cycle
-----------------

The stream format has no cycles, and the stream bench sent every repetition from the first cycle of its symbol, so the bench now reads ``offsets.hex``, one start cycle per repetition.
The case runs two repetitions of the reset configuration, and its third stream repetition arrives while the last roots still run.
We ran the stream bench on the RTL with the fix and on release 1.0.1's RTL, with that repetition's offset from 46 to 62, and read bit 40 of the end report.
The end report left the port in cycle 9,414 (cycle 198 of symbol 2) in every run.

.. list-table:: End report's input error flag against the cycle of the 140th subcarrier in symbol 2
   :header-rows: 1

   * - Cycle of the 140th subcarrier
     - RTL with the fix
     - Release 1.0.1 RTL
   * - 185 to 188
     - 1
     - 1
   * - 189
     - 1
     - 0
   * - 190 to 201
     - 0 (not taken)
     - 0 (taken, ``STATUS`` only)

Only cycle 189 tells the releases apart, so the generator writes offset 50 for the third repetition.
The offset is a constant in ``tests/cases/generate.py``, because the model has no cycles, and it must be measured again if the scheduler's timing changes.
The model takes the errors of stream repetitions after the last processed one only when the caller says that they arrive before the stop (``late_repetitions``).

Comparison
----------

The ECO'd top was not yet built, so release 1.0.1's routed top stood in for it, with the patched RTL's sky130 netlist (118,407 cells, every instance mapped).

.. list-table:: ``make check-sky130 check-sky130-bad`` with release 1.0.1's top in place of the ECO'd one
   :header-rows: 1

   * - Case
     - Netlists
     - Result
   * - ``collisions``
     - sky130, IHP
     - Equal, 9 reports, the last at cycle 18,632, and equal to the model
   * - ``late_error``
     - sky130, IHP
     - Fails as it must with this top: ``FAIL ihp: report 2 is 880080000001, the model expects 890080000001, differing in bit 40``
   * - ``collisions``
     - bit 30 inverted, IHP
     - Fails on report 0
   * - ``collisions``
     - every report one cycle late, IHP
     - Fails on report 0 (cycle 5,311 against 5,310)
   * - ``late_error``
     - sky130, release 1.0.1's IHP top
     - Fails on report 2, bit 40 only

The sky130 netlist gave the model's three reports at cycles 1,726, 7,652 and 9,414, the end report with its flag.
The two detections came at the same cycles from the IHP netlist.

Not checked
-----------

The ECO'd top itself has not run this comparison yet.
A 140th subcarrier in one of the three cycles before the last one is flagged by both releases and was not added as a case.
The top-level testbench does not run ``late_error``, and nothing reads ``STATUS.INPUT_ERROR`` after this occasion.
