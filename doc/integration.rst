Ginan-PRD integration notes
===========================

Ginan-PRD is handed to the chip as one hard block, ``ginan_prd``, for IHP SG13G2.
It holds four copies of the antenna partition ``ginan_antenna`` stacked along its west edge, and the top logic with the two survivor-list SRAMs in a column along its east edge.
The chip instantiates ``ginan_prd`` only.
The partition's own views are handed over too, for hierarchical timing and sign-off of the block, but the chip never places a partition.
What the ports and registers do is specified in the interface description, and the design itself in the specification.

Release 1.3 is release 1.2's RTL, with the clock gates of the specification's "Clock gating", and behaves at its ports as release 1.1.
Its outline and pins are release 1.1's, as the hand-off manifest checks. Its layouts hold spare groups for metal-only ECOs and keep one load free on every net (see Metal-only ECOs), so placement, clock trees and routing are new, and the clock insertion delays and port delays below changed.

Release 1.3.1 added one function, bit 38 of the end report, which says that an arm was refused while the occasion ran (see Arming the next occasion), as a metal-only ECO on release 1.3's routed top.
Release 1.4 carries that flag in its RTL and repairs the antennas' buffer halves, so that a fault on one antenna's starts costs that antenna only the repetitions that it touches (interface description, "Repetitions and errors").
Release 1.5 mends two cases that release 1.4 left in the buffer halves, a lost subcarrier followed by a lost start and a stray start with several roots, so that the scheduler keeps every antenna's share state and sends each partition a share flag with every root.
Both levels are laid out again, and the handed top is ``ginan_prd``, built in ``build/flow/ginan_prd``.
The top keeps release 1.1's outline and pins. The partition keeps its outline and has three control pins that release 1.3 did not have, ``ctl_write_half``, ``ctl_write_start`` and ``ctl_share_valid``, which the top drives.

Each figure below names the run that gave it.
Unless a figure names another run, the clock figures come from ``make release`` on commit f7ce816 (release 1.5), the power figures from the sign-off and own checks of commit 9f5b8f8, whose layouts are release 1.3's, and the other figures from the run of release 1.0.1 (``make release`` on commit 9fa5a0e); they change a little with every rebuild.
The handed SDCs and timing views carry the port delays of the handed layout.

Outline and pins
----------------

The block is a rectangle of 2,029.92 x 3,666.60 um (7.443 mm2), with its origin at the lower left corner.
Its 202 signal pins lie on the die edge, each 0.8 um deep and 0.2 um wide, on the routing tracks of its layer.

.. list-table:: Signal pins, from the abstract LEF
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - Pitch
     - Position (um)
   * - West
     - ``ant<a>_valid``, ``ant<a>_start``, ``ant<a>_data[19:0]`` of antenna a, beside partition a. For antennas 0 and 1 from the south: valid, start, data[19] to data[0]. Antennas 2 and 3 are mirrored: data[0] to data[19], start, valid.
     - Metal3
     - 1.68 um
     - y = 164.64 to 199.92 (antenna 0), 1,084.44 to 1,119.72 (1), 2,546.88 to 2,582.16 (2), 3,466.68 to 3,501.96 (3)
   * - East
     - From the south: ``rst_n``, ``clk``, ``rpt_data[0]`` to ``rpt_data[47]``, ``rpt_ready``, ``rpt_valid``
     - Metal3
     - 1.68 um
     - y = 1,791.30 to 1,876.98
   * - North
     - From the west: ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data[7]`` to ``[0]``, ``ring_out_frame``, ``ring_out_data[7]`` to ``[0]``
     - Metal2
     - 1.44 um
     - x = 1,758.24 to 1,785.60
   * - South
     - From the west: ``scan_en``, ``test_mode``, ``scan_in[19]`` to ``[0]``, ``scan_out[19]`` to ``[0]``
     - Metal2
     - 1.44 um
     - x = 1,758.24 to 1,817.28

Positions are pin centres.
The antenna pins line up with the partitions' own antenna pins, so each stream crosses the 24.96 um strip of antenna port registers straight.
The report pins and ``clk`` sit at mid-height, where the combine and the sequential test are placed.
The LEF gives every pin its antenna data (gate area and partial metal areas) for the chip's antenna check.

The abstract obstructs the whole outline on every layer from Metal1 to TopMetal2.
Inside, the top routes signals on Metal2 to TopMetal1 and its grid takes Metal1, TopMetal1 and TopMetal2, so no layer is left for the chip to route across the block.
The chip's wires must reach each pin from outside the edge, on the pin's own layer.

Supply
------

The supplies are ``VDD`` (1.20 V nominal, 1.08 V at the slow corner and 1.32 V at the fast one) and ``VSS``.
The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and their ``VSS!`` to ``VSS`` inside the block.

The top's grid ends in TopMetal2 straps, 4.0 um wide, that run east to west across the whole block, from the west edge (x = 0) to the east edge (x = 2,029.92 um).
There are 72 ``VDD`` and 73 ``VSS`` straps, alternating 25.2 um apart, so each net repeats every 50.4 um.
The first ``VSS`` strap is centred at y = 16.38 um and the first ``VDD`` strap at y = 41.58 um.
They join the partitions' TopMetal1 supply pins directly, and the top's own TopMetal1 straps, which feed its Metal1 rails and, through stacked vias, the list SRAMs' Metal4 pins.

Each strap has a supply pin at both ends, a 4.0 um square at the west edge and one at the east edge, and the rest of the strap lies under the abstract's obstruction.
TopMetal2 is the last metal of the stack, so the chip can't reach the straps from above.
The chip's grid joins them end on: a chip TopMetal2 strap at the height and width of every block strap, abutting its pin at the west and at the east edge.
``make check-supply-pins`` holds the handed LEF to this (every strap with a pin on both edges, and no other supply shape).

The specification's static IR-drop limit of 3% per rail is shared as 1.5% in each partition and 1.5% in the top's own grid.
Sign-off measures each level from its own supply pins held at the ideal voltage.
At the top these are the strap ends, so the drop along the 2,030 um straps, as the chip feeds them from both edges, is part of the top's figure.

.. list-table:: Static IR drop, sign-off ir check at 1.20 V with the power of the testbench's workload run (release 1.0.1)
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit
   * - Partition, fed at its TopMetal1 pins
     - 0.059% (0.71 mV)
     - 0.063% (0.75 mV)
     - 1.5%
   * - Top, partitions as blocks, fed at the strap ends
     - 0.272% (3.26 mV)
     - 0.249% (2.99 mV)
     - 1.5%

The worst points of the top's rails lie over ``u_antenna1`` and ``u_antenna2``, midway between the edges, as the hand estimate for a strap fed at both ends gives (about I R / 8 = 3.2 mV at 253 mA over 72 straps of 7.3 ohm).
The drop in the chip's grid up to the strap ends is outside this budget.
A strap fed at one end only would drop about four times as much (I R / 2, 1.1%), so the chip must join every strap at both edges.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
   * - ``clk``
     - east edge, mid-height
     - 7.2338 ns (138.24 MHz)
     - 40 ns (25 MHz)
   * - ``ring_clk``
     - north edge
     - 50 ns (20 MHz)
     - 40 ns (25 MHz)

The two clocks are asynchronous to each other.
Every path between them inside the block ends in a two-stage synchronizer or at a word that is held until a synchronized strobe qualifies it, and each port belongs to exactly one of the two clocks.
The chip must therefore not time any path between them through the block.

The chip's clock tree balances against the insertion delay of the block's trees, which we measure on the routed top with sign-off's parasitics, the partitions as their timing views and the functional constraints.
The figures are rising-edge latencies from the clock pin, without on-chip variation.
The last ``clk`` row adds each partition's own tree, from the clock tree delays in the partition's timing view, so it spans every register of the block.

.. list-table:: Clock insertion delay (ns), ``scripts/clock_insertion.tcl`` on the routed top with sign-off's parasitics
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow min
     - Slow max
     - Slow mean
     - Fast min
     - Fast max
     - Fast mean
   * - ``clk``
     - 4,396 registers of the top
     - 2.161
     - 2.382
     - 2.306
     - 0.881
     - 0.978
     - 0.927
   * - ``clk``
     - 2 list SRAM clock pins
     - 2.289
     - 2.378
     - 2.334
     - 0.906
     - 0.950
     - 0.928
   * - ``clk``
     - 4 partition clock pins
     - 0.481
     - 0.506
     - 0.493
     - 0.184
     - 0.208
     - 0.194
   * - ``clk``
     - every register, the partitions' included
     - 1.973
     - 2.382
     -
     - 0.808
     - 0.978
     -
   * - ``ring_clk``
     - 191 registers of the ring domain
     - 0.544
     - 0.558
     - 0.551
     - 0.232
     - 0.237
     - 0.235

Every port is registered in the top, never in a partition, so at the ports the chip meets only the registers of the first and the last row.
The port budgets below count from the mean arrival at the top's registers, 2.306 ns after the ``clk`` pin at the slow corner and 0.927 ns at the fast one (0.551 and 0.235 ns for ``ring_clk``).
The chip should bring ``clk`` to the block's pin that much earlier than to the chip registers that drive or take the block's ports.

The Liberty models of the block carry the same insertion delay as minimum and maximum clock tree path tables on ``clk`` and ``ring_clk``, for the chip's clock tree to balance against, and their timing arcs already count from the clock pins with the insertion delay included.
The models start at the clock pin, while the table's run puts the constraints' driving cell on ``clk``, so the table's figures are larger by that cell's delay and by the pin's transition (see Hand-off views).
``make handoff`` writes the table's figures of the handed layout to ``clock_insertion_slow.txt`` and ``clock_insertion_fast.txt`` beside the views.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain.
Both are active low, asserted asynchronously and released through a two-stage synchronizer of their own clock, so the chip may drive them from any clock or none.
The core domain leaves reset on the third rising edge of ``clk`` after ``rst_n`` rises, and the ring node on the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises.
The clock must run for the release to happen.
The partitions take the top's synchronized core reset and have no reset port of their own on the block.
In test mode (``test_mode`` = 1) both synchronizers are bypassed and the reset pins drive the flops' resets directly.
``rst_n`` must stay low for at least 13 ``clk`` cycles (94.0 ns), so that the ring node answers Busy on the first two ``ring_clk`` edges after the core leaves reset whatever the phase of ``ring_clk``, and ``ring_rst_n`` for at least 1 ns, with no ``ring_clk`` edge needed (specification, Clocks, resets and modes).
The testbench's reset runs use exactly these times, and the four-state reset simulation held both resets low for 400 ns with both clocks running.

.. list-table:: One reset alone, from the interface description
   :header-rows: 1

   * - Reset
     - Core domain
     - Ring domain
   * - ``rst_n`` low
     - Any occasion is aborted without an end report, the report queue is emptied, ``rpt_valid`` is low, every register returns to its reset value, and antenna and report inputs are ignored.
     - Frames keep moving with their 12-cycle delay. Frames addressed to the block are answered Busy.
   * - ``ring_rst_n`` low
     - A running occasion and the report stream continue. A register access in progress either completes whole or does not take place.
     - ``ring_out_frame`` and ``ring_out_data`` are 0, bytes in transit and a half-received frame are dropped, and ``ring_in_*`` are ignored.

.. list-table:: First transfer after a reset
   :header-rows: 1

   * - Ports
     - First transfer taken
   * - ``ant<a>_valid``, ``ant<a>_start``, ``ant<a>_data``
     - Sampled from the third rising ``clk`` edge after ``rst_n`` rises. Subcarriers are used only for a repetition whose start arrives after an accepted arm.
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data``
     - ``rpt_valid`` is low from the assertion of ``rst_n`` until the first report of the next occasion. ``rpt_ready`` is ignored in reset.
   * - ``ring_in_*``, ``ring_out_*``
     - A frame whose first byte is sampled at the third rising ``ring_clk`` edge after ``ring_rst_n`` rises is forwarded and served. The tail of a frame that began during the reset is dropped. Its bytes leave with ``ring_out_frame`` and ``ring_out_data`` at 0.
   * - Register access over the ring
     - Decided on the frame's eighth byte. Answered Busy while the core is in reset and until its ready flag has passed the ring node's synchronizer, two to three ``ring_clk`` cycles after the core's release, so a frame that starts in the first ``ring_clk`` cycle after the release is served.

Arming the next occasion
------------------------

The host learns that an occasion has ended from its end report, and usually arms the next occasion before that report arrives.
An arm decided while the occasion still runs is refused, and up to release 1.3 the host could see that only by reading ``STATUS.ARM_REFUSED`` over the ring.
From release 1.3.1 bit 38 of the end report is 1 when some arm was refused while that occasion ran.
The host can then write ``CONTROL.ARM`` again as soon as the report arrives, without reading ``STATUS``, and that arm is accepted if the configuration is in range, since the occasion has ended.
With bit 38 at 0, no arm was refused while the occasion ran, so an arm that the host wrote for the next occasion is decided after the end and is accepted if the configuration is in range.
Every such refusal is counted in exactly one end report, that of the occasion that refused it, including an arm decided on the very edge on which the end report is queued.
The interface description ("Refused arms in the end report") gives the edges cycle by cycle.

An arm refused for an out-of-range configuration while no occasion runs is not counted in bit 38 and shows only in ``STATUS.ARM_REFUSED``, which still gathers every refusal.
Releases up to 1.3 send 0 in bit 38, and the ``ID`` register of releases 1.3.1, 1.4 and 1.5 reads as theirs, so software that relies on the bit must know from the chip which release it holds.

Port budgets
------------

Every input is driven in the constraints by ``sg13g2_buf_4`` and every output loaded with 20 fF.
Input and output delays count from the mean clock arrival at the top's registers (see Clocks), and every minimum delay is 0 ns.
The chip's own path to or from a pin must fit in what is left of the period, with the clock arrival of its registers as the reference.

.. list-table:: Port budgets, from the block's functional and shift constraints
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``ant<a>_*``
     - ``clk``
     - input 3.3 ns of 7.2338 ns
     - input 3.3 ns
   * - ``rpt_ready``
     - ``clk``
     - input 2.9 ns
     - input 2.9 ns
   * - ``rpt_valid``, ``rpt_data``
     - ``clk``
     - output 2.9 ns
     - output 2.9 ns
   * - ``ring_in_*``
     - ``ring_clk``
     - input 25 ns of 50 ns
     - input 25 ns of 40 ns
   * - ``ring_out_*``
     - ``ring_clk``
     - output 25 ns
     - output 25 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - 2.9 ns each way (the chains carry nothing)
     - 10 ns each way of 40 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``
     - 25 ns each way (the chain carries nothing)
     - 10 ns each way
   * - ``scan_en``
     - ``clk``
     - held at 0
     - held at 1 (input 10 ns, which the constant makes moot)
   * - ``test_mode``
     -
     - held at 0
     - held at 1
   * - ``rst_n``
     - ``clk``
     - at most 7.2338 ns to its synchronizer, clock latency ignored, no hold check
     - input 10 ns, timed to every core flop's recovery and removal
   * - ``ring_rst_n``
     - ``ring_clk``
     - at most 25 ns to its synchronizer, clock latency ignored, no hold check
     - input 10 ns, timed to every ring flop's recovery and removal

The project's constraint files source the sign-off command's own helper (``/opt/signoff/sdc.tcl``) to place each delay at the mean clock arrival, so they read only where that command is installed.
The handed SDCs give the same budgets as plain numbers at each corner (see Hand-off views), and a chip flow takes the block's timing from its Liberty models.

Test
----

Scan is full, with 20 chains that never mix clocks.
In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 25 MHz, and both resets must be held high, since the bypassed synchronizers would otherwise reset the chains.
``test_mode`` also opens the test enable of every clock gate.
No chain inverts its data.

.. list-table:: Scan chains, traced and shifted by ``make check-scan`` on the routed netlists
   :header-rows: 1

   * - Port bits
     - Clock
     - Chains
     - Flops per chain
   * - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - ``clk``
     - 4 through partition k (k = 0 to 3)
     - 1,350, 1,351, 1,351, 1,351 (bit 4k is the shortest)
   * - ``scan_in[18:16]``, ``scan_out[18:16]``
     - ``clk``
     - 3 in the top
     - 1,429, 1,431, 1,431
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``
     - 1 through the ring node and its reset synchronizer
     - 191

In release 1.3 the chains hold all 26,094 flops of the block, and a metal-only ECO that scans a spare flop makes one chain one flop longer, as release 1.3.1's did. The chains of releases 1.4 and 1.5 are stitched anew, and the scan check reports their lengths.
The scan simulation shifts each chain with the other clock stopped and gets every pattern back after exactly its length.
It runs without cell delays, so shift timing rests on the shift constraints alone, and capture is neither simulated nor constrained.

Power
-----

.. list-table:: Power at the typical corner (1.20 V, 25 C)
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Full load, whole block
     - 279.9 mW: 262.6 mW in the four partitions (65.7 mW each, 13.8 mW of it in the SRAMs) and 17.2 mW in the top's own cells and list SRAMs (release 1.2: 279.4 mW, release 1.1: 301.9 mW)
     - Sign-off power check of the routed top, testbench ``workload`` run, ``func`` mode
   * - Full load, standard cells only
     - 261.8 mW (release 1.2: 261.2 mW)
     - ``make check-idle-power``, steady window of the ``workload`` run (symbols 2 to 5)
   * - Idle, standard cells only
     - 7.1 mW, 2.71% of full load (limit 15%; release 1.2's bar 10 mW; release 1.2: 6.9 mW; release 1.1: 18.0 mW)
     - ``make check-idle-power``, ``idle`` run: no occasion, subcarriers and foreign ring frames arriving, both clocks running

The two full-load figures differ in their windows: sign-off averages over the whole workload run, and the idle check over its steady part.
Idle power of the SRAMs, and power at the slow and fast corners, were not measured.
The activity comes from simulations without cell delays, so glitch power is left out.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff/ginan_prd/`` and ``build/handoff/ginan_antenna/``, with a ``SHA256SUMS`` file in each.
``build/handoff/MANIFEST`` gives the commit that built them, each level's sign-off verdict on the very GDS that is handed over, and the checksums of the whole set.

.. list-table::
   :header-rows: 1

   * - File
     - Use
     - Made by
     - Checked by
   * - ``<level>.gds``
     - Layout for the chip's GDS merge
     - KLayout from the final DEF, with the cell and SRAM layouts. The top's holds the partition's GDS.
     - Sign-off drc and lvs at each level. The top's runs take the partition and the list SRAM as black boxes and leave out the kit's extra DRC rules. The partition's runs include them for the partition, but a release run leaves them out at both levels. The handed partition of release 1.5 passed them in a run of the drc check alone without the release bars, on the layout of the release run of commit f7ce816. Density is checked at neither level and is left to the chip's fill and density check.
   * - ``<level>.lef``
     - Abstract for the chip's floorplan and routing
     - Abstract of the final database, every used layer obstructed over the whole outline
     - Pins, layers and shapes of both against the pin shapes and labels of their GDS (``make check-views``). The partition's also by the top's sign-off run that places it.
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models for the chip's timing and clock tree
     - One corner per session from the final database and the functional constraints without driving cells, with propagated clocks, on the parasitics given below
     - The partition's, by the top's sign-off timing, which uses them, and by the flat timing check. The top's port arcs of each corner against sta on the routed netlist and sign-off's parasitics of that corner (``make check-views``). Shift-mode timing is not in any model.
   * - ``<level>.v``
     - Routed netlist, for gate-level simulation and equivalence
     - The final database
     - Sign-off equivalence with the RTL (scan off) and netlist simulation of the testbench, LVS against the GDS, and the project's scan, reset and sky130 comparison runs
   * - ``<level>.spef``
     - Nominal parasitics of the flow's extraction, which the idle power check reads, and of which the partition's Liberty models read a copy scaled per corner as sign-off scales its own
     - The final database's DEF, extracted in OpenROAD with the kit's rules
     - Compared net by net with sign-off's nominal extraction of the same DEF on release 1.0's partition, and equal (run record Flow timing against sign-off). Sign-off extracts its own.
   * - ``<level>_<corner>.spef``
     - Sign-off's parasitics of the slow, typical and fast corner
     - Sign-off's extraction of that same layout, copied only when the run's report holds the final DEF's checksum
     - Sign-off timing, IR drop and power. The kit's rule file is nominal, and the slow and fast corners scale its capacitance by 1.12 and 0.88.
   * - ``<level>_<mode>_<corner>.sdc``
     - Constraints of one mode at one corner, for the block's own timing
     - ``scripts/handoff_sdc.tcl`` from the project's constraints, written as plain SDC, with the port delays as numbers at the clock arrival of sign-off's run on the handed layout
     - ``make check-handoff-sdc``, which refuses any line that is not plain SDC and compares the timing with sign-off's setup and hold WNS of each mode and corner. The project's constraints pass sign-off sdc, constrained and exceptions checks.

``clock_insertion_slow.txt`` and ``clock_insertion_fast.txt`` hold the top's clock insertion delays (see Clocks), measured on sign-off's parasitics of the handed layout.

The top's Liberty of each corner is timed on sign-off's extraction of that corner, the ``<level>_<corner>.spef`` that is handed over, so the chip budgets against the same parasitics that signed the block off.
``make handoff`` therefore writes it only after a sign-off run whose report holds the final DEF's checksum, and fails without one.
The partition's Liberty is written before the partition's sign-off, for the top's tree, routing and sign-off, so it is timed on the flow's extraction of the routed partition, scaled per corner as sign-off scales its own. That extraction equals sign-off's net for net.
In the top's models, setup and hold at the inputs keep the constraints' 5% derates, while the clock tree tables and clock to output leave them out.
Each model's arcs start at the pin with no driver and no load outside the block, and the tables give the change with the chip's transition and load.
On release 1.0, sign-off's parasitics moved the top's slow maximum insertion from 3.067 to 3.049 ns at zero transition, and single input and output arcs by up to 0.32 ns (run record Hand-off views against sign-off's parasitics).
The partition's LEF and Liberty come from its routed database (``build/flow/ginan_antenna/routed/``) and are the ones that the top's clock tree, routing and sign-off read.

Each level has six SDCs, one for each mode (``func``, ``shift``) and corner (``slow``, ``typ``, ``fast``), such as ``ginan_prd_func_slow.sdc``.
Each is read with the level's netlist, sign-off's SPEF of the same corner (here ``ginan_prd_slow_1p08V_125C.spef``) and the kit's cell and SRAM Liberty of that corner, and at the top also the partition's Liberty of that corner (``ginan_antenna_slow.lib``).
It holds the project's constraints of its mode unchanged (clocks, uncertainty, derates, case analysis, drivers and loads, and the exceptions with their reasons), states propagated clocks, and gives each port delay as a number.
That number is the budget of the Port budgets table, with the clock arrival at the register that sign-off took for the mean added to input delays and taken from output delays, the late arrival for ``-max`` and the early one for ``-min``.
For example, in release 1.3 at the slow corner ``clk`` reaches that register of the top 2.2275 ns (early) and 2.4620 ns (late) after the pin, so the antenna inputs get ``-max 5.7620`` and ``-min 2.2275``, and the report outputs ``-max 0.4380`` and ``-min -2.2275``.
Each file is plain SDC, with one command a line and only literal arguments: options, numbers, names and SDC's own object queries such as ``[get_ports {ant_* ctl_*}]``.
It holds no Tcl variable, loop or expression and sources no file, so a reader that takes SDC commands alone can read it.
The files use ``create_clock``, ``set_clock_uncertainty``, ``set_propagated_clock``, ``set_timing_derate``, ``set_case_analysis``, ``set_driving_cell``, ``set_load``, ``set_max_fanout``, ``set_input_delay``, ``set_output_delay``, ``set_max_delay`` and ``set_false_path``, with the queries ``get_ports``, ``get_clocks``, ``all_inputs``, ``all_outputs``, ``all_clocks`` and ``current_design``.
They set no units, which come from the kit's Liberty (ns and pF).
Both levels' files set a max fanout of 7, one below the library's limit, which keeps a load free for a metal-only ECO. Release 1.3.1's ECO'd top set 8 for the nets that its ECO brought to the limit.
At the top each group of core scan ports is named bit by bit, so those four lines are up to 291 characters long.
The first line of each file names the generator, the constraints file and the checksum of the layout's ``final.def``.
In sta, read the SDC before the SPEF, because a port load set after the parasitics is timed wrongly until they are read again.
Read that way, every file gives sign-off's setup and hold WNS of its mode and corner to within 0.05 ps (``runs/handoff_sdc.rst``).

Metal-only ECOs
---------------

From release 1.3 both levels hold groups of spare cells (specification, "Spare cells"), and every standard cell lies within 250 um of a complete group.
A fix after the masks are made rewires these spares and changes metal and via layers only.

.. list-table:: Layers that a metal-only ECO may change
   :header-rows: 1

   * - Level
     - Metal
     - Vias
   * - Partition
     - Metal1 to Metal5
     - Via1 to Via4
   * - Top
     - Metal1 to Metal5
     - Via1 to Via4

The base layers stay as they are, and every cell and filler stays in its place.
At the top, TopMetal1 and TopMetal2 carry the grid, so an ECO there keeps them and their vias, as the [frozen] table of release 1.3.1's ECO does, although the top's own signals route up to TopMetal1.
Sign-off's [frozen] ``base_layers`` check enforces this in the ECO's own configuration, which keeps the release's limits.
An ECO in the partition must also keep the outline and pins of its LEF, because the top is routed to that abstract and holds four copies of it.

Logic spares
~~~~~~~~~~~~

An ECO takes its spares from the group nearest the logic that it changes.
For each input that the fix needs, it breaks the tie by cutting the input's connection from the group's tie net, and connects the input to its new net by metal.
Inputs that the fix does not need stay on their tie, so a ``sg13g2_nand2_1`` whose ``B`` is left on the high net serves as an inverter.
The spare's output, unconnected until then, is wired to its loads.
Where the fix needs a constant, it taps the group's ``spare_<group>_low`` or ``spare_<group>_high`` net.
Every net that the fix taps takes one more load, which is the load that the specification keeps free on every net other than a spare tie.

Spare flops
~~~~~~~~~~~

A spare flop is wired in the same way, with its clock and reset as well as its data.

- ``D`` is cut from the low net and connected to its data.
- ``CLK`` is connected to the nearest leaf net of the clock that the flop must follow, behind the same clock gate as the flops it joins.
- ``RESET_B`` is connected to the reset net that the flop must follow.
- If the flop must be scanned, it is stitched into a chain of its own clock. The chain is broken between two flops A and B. The spare's ``SCD`` takes A's ``Q``, the spare's ``Q`` drives B's ``SCD``, and the spare's ``SCE`` goes to the scan-enable net.

The clock leaf, the reset net and the scan-enable net each take one more load, and each has the free load for it, so no buffer is needed.
A's ``Q`` keeps its count, since it trades B's ``SCD`` for the spare's.
The chain is then one flop longer, which the scan check and the tester's patterns must follow.
It must still not mix clocks, and must not end on a synchronizer's first stage.
Once its clock is connected, the flop is no longer set apart by the project's checks, so a used spare flop left off every chain fails the scan check.

Release 1.3.1
~~~~~~~~~~~~~

The first metal-only ECO, release 1.3.1's refused-arm flag, used spares of the group nearest the scheduler, which the run record "ECO 2: refused arms in the end report" lists with their roles and the ECO's figures.
It showed the following for later ECOs.

- The RTL change is written for the spares. The flag is one register, for one spare flop, and it is taken at the report queue's push word rather than loaded into the end word, which would have needed a second register. Equivalence compares the ECO'd netlist with the patched RTL's synthesis, so the patch must add no register that the ECO does not build one for one.
- The cell to rewire is found by query in the routed netlist, not taken from the RTL. Synthesis had built the push word's bit 38 as an a22oi that selects between the constant ``end_word[38]`` register and the detection bit, so moving one input from the constant to the flag needed no mux spare. The register that lost that load stays in its place.
- Every tap uses the free load, so a net that had 7 loads has 8 afterwards. The ECO taps a net of at most 6 loads wherever one carries the same signal within reach, and names each net that it brings to 8 with its reason. Its configuration and mode constraints take the library's limit of 8, which the handed SDCs carry (see Hand-off views), and the spare check holds every other net to 7. A net at 8 has no load left for a later ECO, which must tap another net that carries the signal.
- The clock tree keeps its cells and places. The flop's clock pin is its one new sink, on a leaf that had the free load, and it is the only exception in the [frozen] table.
- A testbench change must reach every run whose expected words hold the changed field, not only the runs written for it. The ``registers`` run arms during its timeout occasion, so its expected end word needed the flag as well (design review, case E3 of release 1.3.1).

Known limitations
-----------------

From the specification:

- An antenna that runs ahead of the others and loses a start completes its earlier share with the next repetition's first subcarrier if that subcarrier arrives before the next repetition opens. The ports can't tell it from a late 139th subcarrier. For the same reason a late antenna that loses a start also loses the repetition before, whose share it completed after the next opening, and after lost subcarriers and a lost start the earlier share counts when the next repetition's second subcarrier comes more than 255 cycles after the opening.
- Clipped bins are left out of the noise sum rather than replaced, which lowers the floor by up to the share of clipped bins (a few in 256 for one strong user).

For integration, note also that the top's LEF and Liberty models are compared only with the block's own GDS and timing, by no level above the block, and that power was measured at the typical corner only.
