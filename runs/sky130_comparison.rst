sky130 reference against the routed IHP netlist
===============================================

The specification requires that the sky130 reference netlist and the routed IHP netlist give the same report stream, cycle for cycle, on a four-repetition occasion.
We ran one occasion on each netlist with the same harness and stimulus, wrote every report with its cycle, and compared the two streams with each other and with the reference model's expected reports.
``make check-sky130`` runs the check, and ``make check-sky130-bad`` shows it failing on two damaged copies of the sky130 netlist.
Since release 1.1 the check compares the patched sources' sky130 netlist with the ECO's routed top, on ``collisions`` and on the ``late_error`` case, and a third bad input, release 1.0.1's top on ``late_error``, must fail (``late_error_case.rst``, ``release_1_1.rst``).

Runs
----

The occasion is the ``collisions`` case: 16 roots, four repetitions, windows of three samples with 16 windows per root, entry factor 0 and no drop before repetition 4.
It leaves 215 survivors after repetition 1, with survivors at bins 0, 1, 254 and 255 of neighbouring roots, and ends with eight detections and the end report.
Before the comparison the check runs the case generator with ``--check``, so the committed case files are those that the model writes today.

The harness (``tb/gate/stream_bench.sv``) writes the case's registers over the ring, arms, checks that ``STATUS`` shows the occasion running, and sends the four repetitions one per 4,608 cycles on all four antennas, each repetition's subcarriers in the first cycles of its symbol.
``rpt_ready`` stays high, and every report is written with its cycle counted from the first subcarrier of repetition 1.
A run that gives no end report within 6 symbols and 20,000 cycles of its last repetition, writes an error or does not finish within an hour fails.

Both netlists run in the simulator's compiled mode with the cells' timing off and the scan ports at 0.

.. list-table:: Netlists and models
   :header-rows: 1

   * - Kit
     - Netlist
     - Models
   * - IHP SG13G2
     - routed top of 15:00 (``ginan_prd.v``, SHA-256 ``3bbc238e``) with the routed partition of 15:26 (``c78ed257``)
     - the kit's cell models, the SRAM models with ``FUNCTIONAL``
   * - sky130
     - flat synthesis netlist, ``build/synth/sky130/synth.v`` (``fc5edddc``)
     - ``sky130_fd_sc_hd`` with ``FUNCTIONAL`` and an empty ``UNIT_DELAY``, and the kit's SRAM model

The sky130 SRAM model drives read data 3 ns after the falling edge, and the wrappers register it at the next rising edge.
It also prints every access, so the run uses a copy in the build folder with ``VERBOSE`` set to 0 and nothing else changed.

Results
-------

.. list-table:: Report streams
   :header-rows: 1

   * - Report
     - Cycle
     - Word
     - Kind
   * - 0
     - 5,310
     - ``480000004cb3``
     - detection, repetition 2, slot 0, bin 0
   * - 1
     - 5,821
     - ``487fc000480f``
     - detection, repetition 2, slot 1, bin 255
   * - 2
     - 11,197
     - ``4d3f80005b70``
     - detection, repetition 3, slot 4, bin 254
   * - 3
     - 11,454
     - ``4d7fc0004aa0``
     - detection, repetition 3, slot 5, bin 255
   * - 4
     - 11,455
     - ``4d8000004957``
     - detection, repetition 3, slot 6, bin 0
   * - 5
     - 15,040
     - ``50800000507c``
     - detection, repetition 4, slot 2, bin 0
   * - 6
     - 15,297
     - ``50c040005012``
     - detection, repetition 4, slot 3, bin 1
   * - 7
     - 17,086
     - ``527f8000588a``
     - detection, repetition 4, slot 9, bin 254
   * - 8
     - 18,632
     - ``900200000001``
     - end, 4 repetitions, 8 detections, occasion 1

Both netlists gave exactly this stream, and it equals the model's nine reports in order and content.
The check passed.

Bad inputs
----------

``make check-sky130-bad`` renames the module of a copy of the sky130 netlist and wraps it in ``tb/gate/report_fault.sv``, once with ``rpt_data[30]`` (the lowest bin bit of a detection) inverted and once with the whole report port one cycle late.

.. code-block:: text

   FAIL sky130_inverted: report 0 is 480040004cb3, the model expects 480000004cb3
   FAIL report 0: sky130_inverted gives 480040004cb3 at cycle 5310, ihp gives 480000004cb3 at cycle 5310
   STREAMS FAIL
   FAIL report 0: sky130_late gives 480000004cb3 at cycle 5311, ihp gives 480000004cb3 at cycle 5310
   STREAMS FAIL

The late copy still matches the model, so only the cycle comparison catches it.
The target exits 0 only when the check fails on both copies.

Run times
---------

Each netlist took under a minute to build and 2 minutes to run the occasion (19,600 cycles after the first subcarrier).

Not checked
-----------

- Timing on either kit: the cells run without delays, and the sky130 SRAM's falling-edge read is only as late as its model makes it.
- The predecessor's own configuration (11 roots, 3,072 cycles per symbol) and every other case, and back-pressure on ``rpt_ready``.
- Unknown states: both netlists start from the simulator's initial values, and the four-state reset simulation covers unknowns on the IHP netlist only.
