Partition clock tree and routing, first pass
============================================

We took the placed partition through the clock tree, routing, the final database and an ECO round (stages ``3_cts`` to ``6_eco``), with the slow and the fast corner loaded together in every stage.
The netlist is the partition's synthesis that the placement of commit 9404b2a used, and the new stage scripts were not yet committed.

Clock tree
----------

The root gate and the capture gate stand 20 um inside the clock pin, each with the registers and the OR gate of its enable next to it (9 and 8 cells).
Leaves drive at most 8 registers, the cells' fanout limit, and the tree's own skew is bounded to 0.15 ns.
The tree has 1,243 buffers for 5,408 sinks in 9 to 13 levels, and the registers see their clock 1.68 to 1.78 ns after the pin at the slow corner.
The inferred gates below the root are what make it deep.

Hold was repaired to 0.1 ns at both corners, because the SRAMs' data inputs need about 1 ns of hold.
That took 507 delay cells for 416 endpoints.

Routing
-------

Global routing with the layer adjustments for IHP at size (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left no overflow.
Its first pass overflowed 783 tracks on 362 gcell edges, and four further rounds cleared them.
Demand is 20% of the capacity, and the fullest gcell is at 90%.
Detailed routing with eight threads ended with no marker, and the antenna check found nothing after the repair on the global routes.
Fill cells without decap close the rows.

The ECO round timed on sign-off's own parasitics found nothing to repair, and it changed no net.

Figures
-------

WNS and TNS are setup slack, hold is the worst hold slack.
Every figure up to ``5_final`` comes from the flow's own estimate or extraction.
The last row is the sign-off command's timing, clock, electrical, routing, antenna and placement checks on ``final.def``, which all passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS (ns)
     - Slow hold (ns)
     - Fast WNS (ns)
     - Fast hold (ns)
     - Cells
     - Cell area (um2)
   * - Placement
     - 0.844
     - -0.697
     - 3.413
     - -0.289
     - 36,303
     - 632,141
   * - Tree, before repair
     - -0.672
     - -0.810
     - 2.672
     - -0.372
     - 
     - 
   * - ``3_cts``
     - 0.722
     - 0.105
     - 2.838
     - 0.100
     - 38,123
     - 656,942
   * - Global route, before repair
     - 0.903
     - -0.110
     - 3.168
     - -0.047
     - 
     - 
   * - Global route, after repair
     - 0.903
     - 0.218
     - 3.168
     - 0.101
     - 
     - 
   * - ``5_final``, extracted
     - 0.498
     - 0.236
     - 3.125
     - 0.097
     - 38,222
     - 657,305
   * - ``6_eco``
     - 0.498
     - 0.236
     - 3.125
     - 0.097
     - 38,222
     - 657,305
   * - Sign-off, ``final.def``
     - 0.454
     - 0.217
     - 3.152
     - 0.097
     - 38,222
     - 657,305

TNS is 0 at both corners from ``3_cts`` on.
The routed partition has 1.34 m of signal wire (Metal2 415 mm, Metal3 515 mm, Metal4 230 mm, Metal5 185 mm) and 268,479 vias.
Sign-off read a clock latency of 1.53 ns, a skew of 0.23 ns, a port skew of 0.13 ns and a clock slew of 52 ps.

What is open
------------

The 38,222 placed cells (macros and antenna diodes included, fill left out) are near the partition's ceiling of 40,000 cells.
The tree and the repairs behind it brought 1,919 of them.
The hold margin of 0.1 ns is applied to every endpoint, and a margin on the SRAM pins alone would save most of the delay cells.
DRC, LVS, power, IR drop and the logic checks were not run on this layout.
