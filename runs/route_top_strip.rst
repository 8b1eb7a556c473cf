Top clock tree and the antenna strip
====================================

The antenna port buffers and registers of the top stand in the 25 um strip at the west edge, and every other row of the top lies in the east column, 1.74 mm away across the partitions.
No row runs between the two, because the channels between the partitions and the rims of the die are kept free of cells.
These runs of the top, on the netlists of commit 23dc9da with the new stage scripts uncommitted, decided how the strip gets its clock and its hold repair.
The top reads the routed partition's timing views in all of them.

Strip clock
-----------

The tree builder places no buffer in the strip, an exclusive region.
In the first run it drove the 88 strip registers from leaf buffers at the column's west edge, each over a wire of 1.74 mm, and the worst register clock slew was 1.16 ns at the slow corner on placement estimates (limit at sign-off: 150 ps at the typical corner).
Opening the region to the tree builder changed nothing.
Moving those leaf buffers into the strip fixed the slew, but each strip register had a leaf of its own, so 88 clock wires crossed to the strip, and the global route overflowed by 8,527 tracks on 3,490 gcell edges, mostly clock nets along the rims and through the channel between the upper two partitions.

We now build a small tree for each partition's stretch of the strip before the tree builder runs: leaf buffers of at most four registers under one buffer, placed in the strip and kept out of the tree builder's hands.
The tree builder then drives only the four root buffers, so four clock wires cross.
With leaves of eight registers one strip register still saw 159 ps of clock slew at the typical corner, and with four the worst is under the limit.

The tree builder treats the root buffers like the partitions' clock pins and brings them the clock early.
Sign-off then read the strip registers 1.40 ns ahead of the mean clock arrival at the slow corner (``ant_data[79]`` at 1.41 ns against 2.81 ns, limit 0.5 ns), and every path from them into the partitions needed hold buffers.
After global routing, whose estimates of these long wires are close to extraction, buffers are now put ahead of each strip root until its registers are within 0.1 ns of the mean arrival (33 buffers, strip registers at 2.49 to 2.57 ns against a mean of 2.55 ns).
Placement estimates make the wires into the strip far slower than they are, so this is not done right after the tree.

Hold buffers of the strip
-------------------------

Repairs place their new cells legally at once and so put the hold buffers of strip paths in the column, across the partition.
In the run before the fix such paths ran 3.5 mm out and back, and extraction showed it:

.. code-block:: none

   slack (ns)  cells  startpoint -> endpoint
       -3.001     12  ant_data[64]$_DFF_P_/Q -> u_antenna3/ant_data[4]
       -2.877     10  ant_data[2]$_DFF_P_/Q -> u_antenna0/ant_data[2]

The register's output carried 0.83 pF with a slew of 5.2 ns, and the ECO round that followed left 7 slew and 7 capacitance misses on the same nets.
Opening the region to the repairs did not move the buffers either, and it broke the detailed route (3,722 markers).
After each repair we now pull every chain of buffers that runs from a strip cell to a strip cell or to a partition's antenna pin into the strip, and legalize there.
With the strip clock delayed, few such buffers are left to pull.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip clock wires crossing
     - Overflowing gcell edges at global route
     - ``5_final`` slow WNS (ns)
     - ``6_eco`` slow WNS (ns)
     - Hold buffers at global route
   * - Leaves at the column's edge
     - 88
     - not reached
     - 
     - 
     - 
   * - Leaves moved into the strip
     - 88
     - 3,490
     - -0.207
     - 0.125
     - 
   * - Strip trees, buffers left in the column
     - 4
     - 0
     - -3.001
     - 0.044
     - 264
   * - Strip trees, buffers pulled into the strip
     - 4
     - 0
     - -0.139
     - 0.025
     - 264
   * - Strip clock delayed to the mean arrival
     - 4
     - 0
     - 0.122
     - 0.271
     - 50

What is open
------------

The floorplan leaves no rows between the strip and the column, which puts every strip clock, reset, scan and repair wire on a 1.74 mm stretch without a repeater.
A row of cells in each channel between the partitions would shorten these wires.
