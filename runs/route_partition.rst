Partition clock tree and routing, first pass
============================================

We took the placed partition through the clock tree, routing, the final database and an ECO round (stages ``3_cts`` to ``6_eco``), with the slow and the fast corner loaded together in every stage.
The netlist is the partition's synthesis of commit 23dc9da, the one of the trial placement, and the new stage scripts were not yet committed.

Clock tree
----------

The root gate and the capture gate stand 20 um inside the clock pin, each with the registers and the OR gate of its enable next to it (9 and 8 cells).
Leaves drive at most 8 registers, the cells' fanout limit, and the tree's own skew is bounded to 0.15 ns.
The tree has 1,243 buffers for 5,408 sinks in 9 to 13 levels, and the registers see their clock 1.68 to 1.78 ns after the pin at the slow corner, on placement estimates.
The inferred gates below the root are what make it deep.

Hold was repaired to 0.1 ns at both corners, because the SRAMs' data inputs need about 1 ns of hold.
That took 507 delay cells for 416 endpoints.

Routing
-------

Global routing with the layer adjustments for IHP at size (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left no overflow.
Its first pass overflowed 817 tracks on 368 gcell edges, and five further rounds cleared them.
Demand is 20% of the capacity, and the fullest gcell is at 90%.
Detailed routing with eight threads ended with no marker, and the antenna check found nothing after the repair on the global routes.
Fill cells without decap close the rows.

The ECO round on the flow's own extraction found nothing to repair, and its result is the final database.
A trial round on sign-off's parasitics read 0.460 ns of setup slack and 0.091 ns of hold, within 1 ps of sign-off's own figures, and resized one cell for a slew limit.

Figures
-------

WNS is setup slack and hold the worst hold slack, in ns.
Every figure up to ``6_eco`` comes from the flow's own estimate or extraction, and the last row from the sign-off command's timing, clock, electrical, routing, antenna and placement checks on ``final.def``, which all passed.
TNS is 0 at both corners from ``3_cts`` on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow WNS
     - Slow hold
     - Fast WNS
     - Fast hold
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
     - 0.489
     - 0.105
     - 2.710
     - 0.100
     - 38,126
     - 656,308
   * - Global route, before repair
     - 0.891
     - -0.109
     - 3.039
     - -0.046
     - 
     - 
   * - Global route, after repair
     - 0.904
     - 0.217
     - 2.963
     - 0.101
     - 
     - 
   * - ``5_final``, extracted
     - 0.502
     - 0.218
     - 2.877
     - 0.089
     - 38,234
     - 657,223
   * - ``6_eco``
     - 0.502
     - 0.222
     - 2.877
     - 0.091
     - 38,235
     - 657,228
   * - Sign-off, ``final.def``
     - 0.461
     - 0.204
     - 2.921
     - 0.092
     - 38,235
     - 657,228

The shift mode has the same hold slack and over 20 ns of setup slack at sign-off.
The routed partition has 1.34 m of signal wire (Metal2 415 mm, Metal3 515 mm, Metal4 230 mm, Metal5 185 mm) and 268,442 vias.
Sign-off read a clock latency of 1.54 ns at the slow corner, a skew of 0.23 ns, a port skew of 0.14 ns and a clock slew of 52 ps.

What is open
------------

The 38,235 placed cells (macros and antenna diodes included, fill left out) are near the partition's ceiling of 40,000 cells.
The tree and the repairs behind it brought 1,932 of them.
The hold margin of 0.1 ns is applied to every endpoint, and a margin on the SRAM pins alone would save most of the 507 delay cells.
The timing views of the routed partition (``build/flow/ginan_antenna/routed/``) carry its clock insertion delay, while those of the placed partition do not.
DRC, LVS, power, IR drop and the logic checks were not run on this layout.
