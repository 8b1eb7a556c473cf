Top routing against sign-off
============================

This record follows the routed top through the sign-off command's timing, clock, electrical, routing, antenna and placement checks, and the ECO rounds between them.
The runs are on the netlists of commit 23dc9da with the new stage scripts uncommitted, with the partition routed first and its timing views written from its final database.

Partition views
---------------

The top's sign-off configuration names the partition's views of the placed partition.
These carry no clock insertion delay, give the clock pin a capacitance of 0.26 pF with a slew limit of 0.60 ns, and a minimum pulse width of 111 ns.
Sign-off on them failed the slew at every partition clock pin (0.84 ns), the pulse width at those pins, hold on every path out of the partitions (down to -0.92 ns) and setup into their scan inputs.
The views of the routed partition (``build/flow/ginan_antenna/routed/``) have 15 fF on the clock pin, a limit of 2.5 ns, a pulse width of 0.65 ns and an insertion delay of 1.35 to 1.78 ns.
With a copy of the configuration that names them instead, all of these passed, so the figures below come from that copy.
The layout is the same in both.

Fixes found at sign-off
-----------------------

The first check of the routed top found three more faults.

- One net into a list macro's address pin broke the antenna rule on Metal2 (ratio 249 against 200), which the router's own check had passed, because the pin carries 10.6 um2 of Metal2 inside the macro. Every input of the two list macros now gets a diode before global routing (436 diodes).
- Seven outputs drove up to 325 fF against a limit of 300 fF. Sign-off extracts the slow corner with 11% more capacitance than the flow, so slew and load repairs now keep 15% in hand.
- The ring node's address into the register file's read data, a path of 7.2 ns under its crossing's maximum delay, missed setup by 0.58 ns, while the flow's own extraction read it as met. Its gates drive long wires with weak cells, where the corner's extra capacitance costs most.

The last path reads about 0.5 ns worse at sign-off than on the flow's extraction, and 0.35 ns worse there than on the global routes.
Setup is now repaired to 0.8 ns on the global routes, which brought it from 0.122 to 0.379 ns on the flow's extraction, but sign-off still read -0.248 ns after the first ECO round.
The ECO round therefore runs twice: once on the flow's extraction, and again once sign-off has extracted that result.
Each round starts from ``5_final`` with the parasitics of the last signed-off layout, so the nets that the last round rerouted are read with old wires, and the round keeps 0.1 ns of setup in hand for them.
Without that margin a second round ended at -7 ps.

.. list-table::
   :header-rows: 1

   * - Database
     - Ring path setup at sign-off (ns)
   * - ECO on the flow's extraction, repairs on global routes to 0 ns
     - -0.282
   * - Second ECO round on sign-off's parasitics, no margin
     - -0.007
   * - Third ECO round, 0.1 ns in hand
     - 0.162
   * - ECO on the flow's extraction, repairs on global routes to 0.8 ns
     - -0.248
   * - Second ECO round, 0.1 ns in hand (kept)
     - 0.180

Figures
-------

WNS is setup slack and hold the worst hold slack, in ns, in the functional mode.
TNS is 0 at both corners from ``3_cts`` on, and global routing left no overflow.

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
     - met
     - 
     - 
     - 
     - 24,208
     - 471,100
   * - ``3_cts``
     - 0.044
     - 0.123
     - 2.375
     - 0.101
     - 25,679
     - 488,525
   * - Global route, before repair
     - 0.490
     - -0.731
     - 2.606
     - -0.298
     - 
     - 
   * - Global route, after repair
     - 0.629
     - 0.231
     - 2.799
     - 0.101
     - 
     - 
   * - ``5_final``, extracted
     - 0.379
     - 0.298
     - 2.682
     - 0.086
     - 27,105
     - 496,924
   * - ``6_eco``, first round
     - 0.277
     - 0.298
     - 2.681
     - 0.086
     - 27,107
     - 496,961
   * - ``6_eco``, second round on sign-off's parasitics
     - 0.409
     - 0.298
     - 2.681
     - 0.086
     - 27,107
     - 496,999
   * - Sign-off, routed partition views
     - 0.180
     - 0.330
     - 2.735
     - 0.094
     - 27,107
     - 496,999

The ``6_eco`` rows are the flow's own extraction after each round.
Detailed routing left no marker, and the top has 1.93 m of signal wire and 210,877 vias.
Sign-off read a clock latency of 2.74 ns at the slow corner, a skew of 0.47 ns, a port skew of 0.30 ns and a clock slew of 108 ps.

What is open
------------

The worst hold slack at sign-off is 6.5 ps, in the shift mode at the fast corner, on the release of ``rst_n`` into the core reset synchronizer.
The flow times only the functional mode, where that path is not checked for hold.
The top's tree is 22 levels deep and gives its registers 2.7 ns of latency, because it balances them against the partitions' own insertion delay.
The partition's timing views are the only model of its inside here, and flat timing of both levels was not run.
DRC, LVS, power, IR drop and the logic checks were not run on this layout.
