Top clock tree and the antenna strip
====================================

The antenna port buffers and registers of the top stand in the 25 um strip at the west edge, and every other row of the top lies in the east column, 1.74 mm away across the partitions.
No row runs between the two, because the channels between the partitions and the rims of the die are kept free of cells.
These runs of the top, on commit 9404b2a with the new stage scripts uncommitted, decided how the strip gets its clock and its hold repair.
The top reads the routed partition's timing views in all of them.

Strip clock
-----------

The tree builder places no buffer in the strip, an exclusive region.
In the first run it drove the 88 strip registers from leaf buffers at the column's west edge, each over a wire of 1.74 mm, and the worst register clock slew was 1.16 ns at the slow corner on placement estimates (limit at sign-off: 150 ps at the typical corner).
Opening the region to the tree builder changed nothing.
Moving those leaf buffers into the strip fixed the slew, but each strip register had a leaf of its own, so 88 clock wires crossed to the strip, and the global route overflowed by 8,527 tracks on 3,490 gcell edges, mostly clock nets along the rims and through the channel between the upper two partitions.

We now build a small tree for each partition's stretch of the strip before the tree builder runs: leaf buffers of at most eight registers under one buffer, placed in the strip and kept out of the tree builder's hands.
The tree builder then drives only the four root buffers, so four clock wires cross.
After routing and extraction the worst strip register clock slew is 163 ps at the slow corner.
The wires into the four root buffers are slow (about 1.3 ns on placement estimates, under the cells' limit of 2.5 ns), which the missing rows between the strip and the column leave no way to avoid.

Hold buffers of the strip
-------------------------

The strip registers are clocked about 1 ns ahead of the partitions' own registers, so their paths into the partitions' antenna pins need hold buffers.
Repairs place new cells legally at once and so put these buffers in the column, across the partition.
In the run before the fix each such path ran 3.5 mm out and back, and extraction showed it:

.. code-block:: none

   slack (ns)  cells  startpoint -> endpoint
       -3.001     12  ant_data[64]$_DFF_P_/Q -> u_antenna3/ant_data[4]
       -2.877     10  ant_data[2]$_DFF_P_/Q -> u_antenna0/ant_data[2]

The register's output carried 0.83 pF with a slew of 5.2 ns.
The ECO round then repaired setup but left 7 slew and 7 capacitance misses on the same nets.
Opening the region to the repairs did not move the buffers either, and it broke the detailed route (3,722 markers).
After each repair we now pull every chain of buffers that runs from a strip cell to a strip cell or to a partition's antenna pin into the strip (151 buffers after the global route), and legalize there.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip clock wires crossing
     - Overflow at global route
     - ``5_final`` slow WNS (ns)
     - ``6_eco`` slow WNS (ns)
     - Slew and capacitance misses after the ECO
   * - Leaves at the column's edge
     - 88 long leaf wires
     - not reached
     - 
     - 
     - 
   * - Leaves moved into the strip
     - 88
     - 3,490 edges
     - -0.207
     - 0.125
     - not counted
   * - Strip trees, buffers left in the column
     - 4
     - 0
     - -3.001
     - 0.044
     - 14
   * - Strip trees, buffers pulled into the strip
     - 4
     - 0
     - -0.139
     - 0.025
     - 0

What is open
------------

The skew between the strip registers and the partitions' registers is repaired with delay cells, and it would be better closed in the tree.
The floorplan leaves no rows between the strip and the column, which puts every strip clock, reset, scan and repair wire on a 1.74 mm stretch without a repeater.
A row of cells in each channel between the partitions would shorten these wires.
