Idle against full-load power of the routed netlists
===================================================

We ran the testbench's ``idle`` and ``workload`` runs on the routed netlists, took the switching activity of a steady window of each, and compared the standard-cell power of the two at the typical corner (1.20 V, 25 C).
The specification allows at most 15% of full load when no occasion is in progress and both clocks run at the pins.
``make check-idle-power`` runs the check, and ``make check-idle-power-bad`` shows it failing on two bad activity files.

Runs
----

The top's routed netlist runs with the partition's routed netlist inside its four instances, the kit's cell and SRAM models, the cells' timing off and the scan ports held at 0.
The simulator's compiled mode is used, because Verilator skips the specify blocks of the IHP cell models, and its flops then never switch.
A small harness (``tb/gate/``) wraps the unchanged testbench and writes SAIF for the design under test between two marks counted in symbols of the antenna stream.
Both runs end with ``BENCH PASS``, so the netlists also pass the testbench's own checks in these two runs.

.. list-table:: Activity windows
   :header-rows: 1

   * - Run
     - Window
     - What toggles
   * - ``idle``
     - symbols 1 and 2, 9,216 cycles
     - Subcarriers on all four antennas, frames for other nodes on the ring, nothing armed
   * - ``workload``
     - symbols 2 to 5, 18,432 cycles
     - Sixteen roots per repetition on all four partitions, with survivors in the lists

OpenROAD reads each level's netlist and the flow's extracted parasitics (``final.spef``), the functional constraints and the activity of that level.
The top is reported from its own netlist, where the partitions and the two list SRAMs are macros, and each partition instance from the partition's netlist with the activity of that instance.
Standard-cell power is the sum of the sequential, combinational and clock groups, so the SRAMs and the partitions as macros are left out.
The check fails above 15%, and on any level where less than 95% of the pins are annotated from the activity file.

Results
-------

The netlists were the routed top of 15:00 (``ginan_prd.v``, SHA-256 ``3bbc238e``) and the routed partition of 15:26 (``ginan_antenna.v``, ``c78ed257``) in the build folder, copied before the run.

.. list-table:: Standard-cell power at the typical corner
   :header-rows: 1

   * - Instance
     - Idle (mW)
     - Full load (mW)
     - Ratio
     - Pins annotated
   * - ``ginan_prd`` (top cells)
     - 16.008
     - 29.477
     - 54.3%
     - 94,380 of 94,380
   * - ``u_antenna0``
     - 1.023
     - 64.015
     - 1.6%
     - 137,181 of 137,181
   * - ``u_antenna1``
     - 1.024
     - 64.099
     - 1.6%
     - 137,181 of 137,181
   * - ``u_antenna2``
     - 1.024
     - 64.221
     - 1.6%
     - 137,181 of 137,181
   * - ``u_antenna3``
     - 1.024
     - 64.096
     - 1.6%
     - 137,181 of 137,181
   * - Total
     - 20.103
     - 285.908
     - **7.03%**
     -

The check passed with 7.03% against the 15% limit.
A partition at idle draws about 1 mW: 0.71 mW in its clock tree ahead of the closed gates and 0.31 mW in the 55 port and control registers that stay clocked.
The top draws almost the same at idle as at full load, because its largest register groups are not gated: the scheduler (772 flops, 4.6 mW at idle) and the register file (754 flops, 4.5 mW) are clocked every cycle.
Gating the register file on a write and the scheduler's configuration copy on the arm would take about 9 mW off the idle figure, which the limit does not ask for today.

Bad inputs
----------

.. code-block:: text

   total           285.910    285.910  100.00%
   FAIL idle standard-cell power is 100.00% of full load, above 15%
   IDLE POWER FAIL

   FAIL ginan_prd idle: 0 of 94380 pins annotated, below 95%
   FAIL u_antenna0 idle: 0 of 137181 pins annotated, below 95%
   ...
   IDLE POWER FAIL

The first run (``bad_swap``) reads the full-load activity in place of the idle one, and the second (``bad_scope``) reads the idle activity one level above the design, so no pin is annotated.
The target exits 0 only when the check fails on both.

Run times
---------

The build took 1 minute, the idle run 2 minutes and the workload run 19 minutes, against 5 minutes for the same run without writing activity.
Each power run took 15 to 30 seconds.
From an empty folder, ``make -j 3 check-idle-power check-sky130`` took 21 minutes, most of it the workload run.

Not checked
-----------

- The slow corner, and the power of the SRAMs and of the partitions' macros, which the limit does not cover.
- Glitches: the cells run without delays, so combinational switching is undercounted, more at full load than at idle.
- The activity file counts the first value of every net at 1 as one toggle. Taking that toggle off every net lowers the idle total by 14 uW (0.07%).
- Only the testbench's idle traffic, with the antenna streams and ring frames of that run. An idle chip whose antenna inputs are quiet would draw less in the port registers.
