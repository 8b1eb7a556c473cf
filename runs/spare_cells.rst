Spare cells (release 1.3)
=========================

Run: ``make signoff-antenna signoff-prd handoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9f5b8f8, then ``make own-checks THREADS=4`` in the same build with the later checks named below, on 15 cores (2026-12-23).
Release 1.2's figures come from its run record and from sign-off timing runs (``signoff run --only timing``) of release 1.2's layouts, rebuilt by ``make flow`` and the top's ECO round at commit 697d66a with the ``final.def`` checksums of release 1.2 (partition ``61b20997…``, top ``0f0a9dd8…``).
The layouts of this run are byte for byte those of an earlier ``make flow`` of the same scripts, on which the project's checks were first tried (partition ``final.def`` ``90459654…``; the top's differs only by its ECO round on sign-off's parasitics, ``4d5f64c7…``).

What changed
------------

The flow places spare groups in the placement stage, after the first global placement, scan stitching and the constraint check, and fixes them before the timing-driven placement (specification, "Spare cells").
The constraints set a max fanout of 7, so fanout repair and the clock tree's leaves keep one load free on every net, and both sign-off configurations hold ``timing.max_fanout`` to 7.
The keep-out tiles are the 2% fullest 28.8 um tiles of release 1.2's routed layouts, by ``scripts/congestion_map.py`` (29 in the partition, 34 at the top, all of them in the column); ``make congestion-maps`` writes them again from a build of release 1.2.

The first run of the new placement stopped at the top with ``FLW-0082``: the control units' closer cover met ten points that no free place reached, cells that the first placement had put near the list macros' halos.
The closer cover now takes only the column's points and leaves points that no free place reaches to the wider cover, which holds every cell to the bound anyway.
A first ``make flow`` then stopped at the floorplan check, whose chain count did not yet set the spare flops apart (review case S1), and ``make handoff`` stopped twice on the max fanout line, which the hand-off SDC writer did not know (``set_max_fanout``, then ``current_design`` as an object query).
All three were fixed before the release.

Inventory
---------

Each group has 2 ``sg13g2_inv_2``, 1 ``sg13g2_buf_4``, 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``, 1 ``sg13g2_a21oi_1``, 1 ``sg13g2_o21ai_1``, 1 ``sg13g2_mux2_1``, 1 ``sg13g2_xor2_1``, 2 ``sg13g2_sdfrbpq_1``, 1 ``sg13g2_tielo`` and 1 ``sg13g2_tiehi``, 250.4 um2.
From ``make check-spares``:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Spare area
     - Share of standard-cell area
     - Greatest distance to a group
   * - Partition
     - 30, all in the core
     - 450 (60 flops)
     - 7,511.6 um2
     - 1.12% of 672,242.5 um2
     - 225.1 um (``remap5998``, to ``g00``)
   * - Top
     - 40: 32 in the column, 8 in the strip (2 beside each partition)
     - 600 (80 flops)
     - 10,015.5 um2
     - 2.04% of 491,622.6 um2
     - 228.7 um (``load_slew1158``, in the strip, to ``g34``)

Every group is complete, every spare input is on its own group's tie (960 and 1,280 inputs), every spare output is unconnected, and every spare flop has its clock and reset on its group's low tie and is on no chain.
No functional net touches a spare, and no net but a spare tie drives 8 loads at either level (the largest is 7).
The strip's 120 spare cells are members of its region group.
The four partitions hold 120 groups between them, so the whole die has 160.

.. image:: ginan_antenna_spares.png
   :alt: Routed partition with its 30 spare groups marked in red

.. image:: ginan_prd_spares.png
   :alt: Routed top with 32 spare groups in the east column and 8 in the west strip marked in red

Before and after
----------------

Slack is sign-off's worst of register and port paths; setup includes recovery and hold includes removal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, release 1.2
     - Partition, release 1.3
     - Top, release 1.2
     - Top, release 1.3
   * - Setup WNS, ``func``, slow (ns)
     - 0.848
     - 0.850
     - 0.217
     - 0.183
   * - Setup WNS, ``func``, fast (ns)
     - 3.117
     - 3.272
     - 2.756
     - 2.686
   * - Setup WNS, ``shift``, slow (ns)
     - 21.510
     - 21.728
     - 0.217
     - 0.208
   * - Setup WNS, ``shift``, fast (ns)
     - 23.383
     - 23.538
     - 4.791
     - 4.753
   * - Hold WNS, ``func``, slow (ns)
     - 0.208
     - 0.271
     - 0.247
     - 0.290
   * - Hold WNS, ``func``, fast (ns)
     - 0.097
     - 0.091
     - 0.099
     - 0.108
   * - Hold WNS, ``shift``, slow (ns)
     - 0.208
     - 0.271
     - 0.247
     - 0.290
   * - Hold WNS, ``shift``, fast (ns)
     - 0.097
     - 0.091
     - 0.092 (removal)
     - 0.108
   * - ``power_mw``, workload (mW, typical)
     - 65.546
     - 65.662
     - 279.435
     - 279.890
   * - Static IR drop, VDD
     - 0.057%
     - 0.060%
     - 0.259%
     - 0.260%
   * - Cells, synthesized and placed
     - 33,049 and 38,789
     - 33,545 and 39,605
     - 19,243 and 25,119
     - 19,621 and 27,133
   * - Standard-cell area (um2)
     - 662,102
     - 672,242
     - 471,612
     - 491,623
   * - Starting utilization (floorplan check)
     - 52.1%
     - 52.4%
     - 48.7%
     - 49.1%
   * - Wire length (um)
     - 1,372,050
     - 1,371,684
     - 1,832,280
     - 1,863,163
   * - Global-route overflow, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

.. list-table:: Figures of the whole chip, from the project's own checks
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Flat timing, setup WNS at slow (ns)
     - 0.217
     - 0.183, the top's own worst path
   * - Flat timing, hold WNS at fast (ns)
     - 0.070, ``func``, on ``scan_in[17]``
     - 0.076, ``shift``, ``rst_n`` into the core reset's synchronizer (``func``: 0.091, the partition's input queue)
   * - Idle standard-cell power (``make check-idle-power``)
     - 6.924 mW, 2.65% of full load
     - 7.086 mW, 2.71% of full load
   * - Gated flops (``make check-gated-flops``)
     - 98.9%, 90.3% (top's own), 97.5% (chip)
     - the same, with 60 spare flops a partition and 80 at the top set apart
   * - Grid current density, worst share of the limit
     - 0.241, the top's Metal1 rails
     - 0.309, the top's Metal1 rails

The max fanout of 7 in the constraints also reaches synthesis, which buffers the wide nets it builds, so the synthesized netlists grew by 496 cells (partition) and 378 (top).
Of the placed cells added, 450 and 600 are spares and the rest are the buffers that fanout repair and the smaller clock leaves need.
Power rises by 0.12 mW a partition and 0.46 mW in all, well inside release 1.2's goals.

Lost slack
----------

Every loss against release 1.2, with its worst path at sign-off:

- Partition, hold at fast, both modes: 0.097 to 0.091 ns, ``u_subcarrier_buffer.even_sample[15]$_DFFE_PP_/Q`` to ``u_subcarrier_buffer.queue[3][25]$_DFFE_...``, a short register-to-register path in the subcarrier buffer's input queue, where release 1.2's worst was a neighbour of the same queue (``write_address[2]`` to ``read_word[0]``).
- Top, setup at slow, ``func``: 0.217 to 0.183 ns, ``u_combine.queue_read[1]$_DFFE_PP0P_/Q`` to ``u_thresholds.drop_held[11]$_DFFE_PP_/D``. Release 1.2's worst path, the ring node's address into the register file's read data, now has 0.208 ns (``u_ring_node.core_address[6]`` to ``u_register_file.core_read_data[6]``), which is also the ``shift`` figure (0.217 to 0.208 ns). The combine and thresholds sit at mid-height among the closer cover's groups, and their cells spread around the fixed clusters.
- Top, setup at fast: ``func`` 2.756 to 2.686 ns on ``scan_in[13]`` into ``u_antenna3/scan_in[1]``, a scan input that ``func`` times with the report port's budget, and ``shift`` 4.791 to 4.753 ns on the ring node's address path.

Every other figure of slack rose.

Checks that see the spares
--------------------------

Sign-off passed both levels in both runs of each (``SIGNOFF PASS ginan_antenna: 30 passed``, then 29 with ``--record``, ``SIGNOFF PASS ginan_prd: 30 passed`` with ``--record``).
Among its checks, equivalence and the RTL comparison, structure, LVS, gate-level simulation, power annotation (100% of the pins), the electrical check with fanout at most 7 (worst 7 at each level) and the grid passed with the spares in the netlists and layouts, with no exception that names a cell.
The hand-off manifest passed with each level's LEF on release 1.1's outline and pins.

``make own-checks`` on the same build passed every check but two, and every bad-input run failed as it must. It ran with the checks of commit d9314ce, and those of f3409d7 (the power breakdown's spare row, the handed-SDC check's max fanout) were copied into its checkout while it ran, ahead of the checks that read them.
The bad inputs include the new ones: the flow's constraint check on a cut clock, the floorplan check on a chain that bypasses a flop, the scan check on that chain and on a spare flop whose data left its tie, the gated-flops check on a functional flop clocked from a spare tie and from nothing, flat timing on a functional flop's clock on a spare tie, and the spare check on its three bad inputs.
The scan check set apart 60 spare flops in the partition and 320 at the top with its partitions, traced every chain and shifted 4 and 20 chains; the four-state reset check passed with the spares in the netlists.

- The power breakdown stopped on the top's 80 spare flops, which matched none of its units. The spares now have a row of their own (commit f3409d7), and the breakdown passed on the same build: the spare cells draw under 0.001 mW at full load and at idle.
- The check of the top's timing views found 30 early clock-to-output arcs of ``rpt_data`` in the slow model, at a clock-port transition of 0.174 ns, 5.0 to 6.2 ps before the timing run on sign-off's parasitics, against its 5 ps. Release 1.2's model was within it. Early is the pessimistic side for a receiver's hold, and every other arc of the three corners is within its tolerance. The check stays as it is, and the miss stands in ``tb/pending`` under ``check_views``.

Not checked
-----------

- No metal-only ECO has been made with the spares, so their use rests on the integration notes and on the one free load that the spare check counts.
- The spare flops' reset is held active by a tie, which the four-state reset check sees only as known outputs; the check does not drive them.
- The distance bound is met by a cover of the rows, not by the cells' own places, and the spare check measures it on the final layouts only.
