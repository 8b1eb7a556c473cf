Trial placement
===============

This run took both levels from the synthesized netlists of commit 23dc9da through floorplan, power grid, scan swap and stitching, and placement with timing repair, as CI runs it (``make flow-place flow-check``, eight threads).
Timing is at the slow corner (1.08 V, 125 C) with 5% derates, the 0.22 ns setup uncertainty and parasitics estimated from placement, with ideal clocks.

Outline
-------

The outline script measured the cell areas, with every flop at its scan size, and solved the die for a partition at 52% and the east column at 50%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Cell area with scan flops (um2)
     - 625,220
     - 446,542
   * - Macros with 10 um halos (um2)
     - 360,840
     - 171,110
   * - Partition core, column width (um)
     - 1,713.12 x 892.08
     - 288.96
   * - Die (um)
     - 
     - 2,031.84 x 3,666.60, height / width 1.805
   * - Start utilization
     - 0.520
     - 0.499
   * - Placed utilization
     - 0.541
     - 0.523

The die is larger than the plan's 1.85 x 3.33 mm because both levels came out larger than estimated (see ``first_synthesis.rst``).
One north row holds both delay lines (2 x 784.48 + 10 um against 1,713 um), so the two-row fallback of the plan was not needed.

Timing
------

The first placement without repair left the top at -1.5 to -6.2 ns on the long wires from the ring node to the register file under the crossing's one-period bound, and the partition at -0.12 ns in the rotation's energy accumulator.
A setup repair after placement closed both.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Worst path after repair
   * - ``ginan_antenna``
     - 0.00 (worst +0.84)
     - 0.00
     - Reorder RAM read data to its wrapper register
   * - ``ginan_prd``
     - 0.00 (worst +0.07)
     - 0.00
     - List 1 RAM read data to its wrapper register, 7 cells

Both levels are inside the bar of -0.36 ns (5% of the period) set for placement before the clock tree.
The worst paths at both levels start at an SRAM's 5.3 ns clock-to-output, so the read registers must stay beside their macros.
Hold is not repaired yet: into the delay-line RAMs the partition misses hold by up to 0.71 ns, as the SRAMs' input hold of about 1 ns predicts, which the clock-tree stage must repair.

Scan
----

The partition has four chains of 1,347 flops on ``clk``.
The top has three core chains of 1,486 or 1,487 flops and one ring chain of 191 flops on ``ring_clk``, and no chain ends on a synchronizer's first stage.
The floorplan check passed every item at both levels, and failed, as it should, on a copy of the partition with the subcarrier RAM turned to R0 and on a copy of the top with ``u_antenna2`` turned to R0.

What was not checked
--------------------

Clock trees, global and detailed routing, extracted parasitics, the fast corner and every sign-off item that needs a routed database.
A trial global route of the top with the layer adjustments of the closing notes (0.65, 0.5, 0.15) overflowed by 731, mostly on Metal2 and Metal4 in the column, while 0.3, 0.3 and 0.15 routed without overflow.
