Flat hold at the scan inputs and the antenna strip's group
==========================================================

Release 1.4's top passed sign-off but missed two of the project's own checks on its final layout (``make release THREADS=8`` of commit beea3bb, ``release_1_4.rst``).
Flat timing found hold missed by 0.098 ns at the slow corner in both modes, and the floorplan check found 20 cells in the antenna strip's region group that serve no antenna port.
Both causes lay in the top's layout scripts, and both fixes stay there, so the partition's stages and every constraint are unchanged.

Flat hold at the scan inputs
----------------------------

The SDC counts every port budget from the register whose clock arrives nearest the mean arrival.
The top's own sessions (the flow and sign-off) see the partitions as timing views, so that mean is over the top's 4,315 registers of ``clk``.
The flat session of ``make check-flat-timing`` sees the partitions' 21,664 registers as well, whose trees behind the partitions' clock pins arrive earlier.
In release 1.4 the flat reference was a partition register at 2.245 ns (early arrival, slow corner), against the top's at 2.619 ns, so every minimum input delay of 0 ns started 0.374 ns sooner in the flat session.
The tightest input path then missed:

.. code-block:: none

   scan_in[17] -> input110 (sg13g2_dlygate4sd2_1) -> u_report_queue.entry[15][0]/SCD
                               reference   data arrival   clock at the flop   slack
   sign-off, top alone           2.619        2.969            2.887           0.276
   flat session                  2.245        2.595            2.887          -0.098

The report queue's flops sit behind its clock gate, so their clock arrives late and the scan input's short path has little hold in hand.
In shift mode the flat session also found ``rst_n`` short by 0.025 ns at the core reset synchronizer (removal), behind the ECO round's reset delay cell, ``sg13g2_dlygate4sd2_1``.
The flow's hold repair saw only the top's reference, which gave ``scan_in[17]`` 0.276 ns, so it had nothing to repair. It never sees ``rst_n``'s removal, since only the shift constraints time it.

We keep the constraints as they are, since the budgets are the specification's and sign-off times them against the top's registers.
Instead each hold repair of the top (tree, routing and ECO round) adds a second minimum input delay on the core inputs (``ant*``, ``rpt_ready``, ``scan_in[0]`` to ``scan_in[18]``) that follows the flat session's reference:

- A view of the routed partition, ``ginan_antenna_registers.txt``, gives its register count and mean clock arrival behind its clock pin at the slow and the fast corner (5,416 registers, 1.777 ns and 0.792 ns).
- The repair adds each partition's clock pin arrival to that mean and weighs it against the top's own registers, which gives the flat mean at each corner.
- Since one input delay serves both corners, the reference is the top register whose gaps to the flat mean at the two corners differ least, and the delay is the smaller gap, so the added reference lies at or ahead of the flat mean at both.

On release 1.4's final database this view gave ``scan_in[17]`` a hold slack of -0.09 ns at slow, against the flat check's -0.098 ns, so the repair now sees the miss.
The reset delay of the ECO round is now ``sg13g2_dlygate4sd3_1``, since ``rst_n`` is timed only in shift mode and the flow's repairs run in the functional mode.

The antenna strip's group
-------------------------

The strip's cells are members of a region group, so that legalization keeps them in the strip and keeps others out.
Each fill of the group adds the antenna ports' buffers and registers and any cell in the strip that shares a net with a member, and until now nothing ever left the group.
In release 1.4, placement's repair built the scan enable's tree of the strip registers from ``load_slew2672`` to ``load_slew2695``.
The repairs behind the clock tree rebuild buffer trees (the setup repair alone removed 1,101 buffers and inserted 1,105), and these 20 came back on the scan enables of the report queue, the ring node and the scheduler in the column.
They stayed in the group, and so in the strip, 1.7 mm from their loads, where the floorplan check found them.

Each fill now takes a member out of the group when its nets no longer reach an antenna port through the nets of other members (spare cells aside), the same rule as the floorplan check's.
This is judged after the strip's other cells have joined, since a first form that judged before them took out two cells at placement that a later joiner connects, and so changed the placement.
A cell taken out is moved to the column at the same height, as the fill already did with strangers in the strip, and legalization settles it.
The ECO round leaves the cells that the fill moved unlocked, so they are legalized with its new cells.
In the rebuilt layout the placed top is byte for byte release 1.4's, and the fill behind the clock tree took out and moved exactly those 20 buffers.

One of the scan enable's nets that the repairs rebuilt still crosses the die: ``rebuffer4675`` in the column drives ``load_slew2254`` beside it and the SCE pin of ``ant_data[20]`` in the strip, 1.74 mm away, in release 1.4 and here alike.
The repairs behind the tree pass over the scan enable, which the functional constraints hold at 0.
After the first ECO round sign-off found the slew on that net at 2.776 ns against 2.507 ns, and the second round, on sign-off's parasitics, sized the inverter up to ``sg13g2_inv_2``, which release 1.4's final layout has too.

The run
-------

Commits 940285b (the group) and 48f1479 (the reference), with the build seeded from release 1.4's (``make release THREADS=8`` of beea3bb), on 15 cores with THREADS=4.
Only the top's stages ran again, from its floorplan, since its stage scripts changed, and the partition's databases and views stayed those of release 1.4.
The order was that of ``make signoff-prd``: ``make flow-eco-prd`` (first ECO round on the flow's extraction), ``signoff run signoff/ginan_prd.toml --only timing,layout -j 4``, ``make eco-parasitics-prd``, ``make flow-eco-prd`` (second round on that run's parasitics), then ``signoff run signoff/ginan_prd.toml -j 4`` and the own checks on the final layout, with the flat check reading that run's parasitics.

- The timing and layout run of the first round failed only its electrical check, on the scan enable's net above. The second round changed 64 nets and added 18 hold buffers.
- ``SIGNOFF FAIL ginan_prd (not signed off): 30 passed; failed: record``. The record check failed only on the routed wire length, 1.8817e6 um against the recorded 1.9556e6 um of release 1.4 (within 3.91e4 um). The 20 buffers no longer run their loads from the strip, which accounts for most of the 74 mm. ``runs/signoff.csv`` was not renewed.
- ``make check-flat-timing`` passed in all four sessions, on sign-off's parasitics of both levels.
- ``make check-floorplan`` passed (500 serving cells and 120 spare cells in the group), and so did ``make flow-check``, ``make check-spares`` and ``make check-gated-flops``.
- ``make flow-check-bad`` and ``make check-flat-timing-bad`` still failed on their bad inputs, as they must.

.. list-table:: Top, release 1.4 against this run
   :header-rows: 1

   * - Figure
     - Release 1.4
     - This run
   * - Flat hold WNS, func and shift, slow (ns)
     - -0.098 (TNS -0.098 and -0.148)
     - 0.236
   * - Flat hold WNS, func and shift, fast (ns)
     - 0.004
     - 0.078
   * - Flat setup WNS, func slow / fast (ns)
     - 0.367 / 2.872
     - 0.250 / 2.921
   * - Floorplan check, final top
     - FAIL, 20 cells of the group serve no antenna port
     - PASS
   * - Sign-off setup WNS at slow (ns)
     - 0.367
     - 0.250
   * - Sign-off hold WNS (ns)
     - 0.071
     - 0.078
   * - Routed wire length (um)
     - 1,955,600
     - 1,881,700
   * - Standard-cell area (um2) and cells, flow after the ECO round
     - 488,137, 26,621
     - 489,099, 26,713
   * - Hold delay cells, of them behind a port buffer
     - 201, 0
     - 270, 67
   * - Full-load power (mW)
     - 280.13
     - 280.10
   * - Router markers, sign-off DRC
     - 0, pass
     - 0, pass
   * - Distance to a spare group (um)
     - 228.7
     - 228.7

The worst setup path is the same in both layouts, from ``u_ring_node.core_address[0]`` to ``u_register_file.core_read_data[15]`` under the ring crossing's one-period bound, and it lost 0.117 ns to the rebuilt tree and routes.
The cost of the added reference is the 67 delay cells that hold repair now puts behind the antenna port buffers, all in the strip's group, and ``scan_in[17]``'s port buffer ``input110`` is now ``sg13g2_dlygate4sd3_1``.
The added reference lies up to 0.125 ns ahead of the flat mean at one corner in the ECO round, since no register of the top keeps the partitions' ratio of slow to fast arrival, and some of these cells pay for that.
The full sign-off of the partition and ``make release`` were not run, and the partition was not rebuilt.
