Hand-off views against sign-off's parasitics
============================================

The top's Liberty models used to be written from the flow's own extraction, and nothing compared them, or the top's LEF, with the layout that sign-off passed.
The top's models are now written from sign-off's extraction of each corner, the SPEF that is handed over, and ``make check-views`` holds them to a timing run of the handed netlist on those same parasitics.
The same check holds the LEF of both levels to the pin shapes and labels of their GDS.

The runs
--------

Every figure below comes from the build of release 1.0 (``make release`` on commit 3129cbc), read in place, with the scripts of this change.

- The top's three models were written by ``flow/common/abstract.tcl`` in the layout tool, one corner a session, from that build's ``final.odb`` with ``VIEW_SPEF`` naming sign-off's ``<corner>.spef``, as the new rule does. Each session took about 3 s.
- ``make check-views`` and ``make check-views-bad`` ran with ``CHECK_TOP``, ``CHECK_PARTITION`` and ``CHECK_SIGNOFF`` set to that build, ``VIEWS_DIR`` to the new models and ``VIEWS_FLOW_LIB`` to the release's own ``ginan_prd_slow.lib``. They took 2 min 8 s and 1 min 34 s.
- The rules themselves ran on a copy of the release's final databases and sign-off results in a build folder, with the earlier stages marked old (``make -o``). They wrote the same three models byte for byte, refused to write them with the sign-off report removed (``views: no sign-off run of this layout of ginan_prd``), and ``make handoff``, ``check-views`` and ``check-views-bad`` passed on the copy with the default inputs. The flow-extracted model that the bad-input run writes there is byte for byte the release's.

How the model defines its arcs
------------------------------

The layout tool's ``write_timing_model`` is run with the clock's source latency at 0 and without ``set_driving_cell``.
Like OpenSTA's, it sets the port delays and port loads aside, and takes each arc from a path search with a zero input delay.
Unlike OpenSTA's, it keeps the constraints' derating in setup and hold, writes tables over the transitions and the load, and writes two clock-to-output groups, the earliest marked with an ``sdf_cond``.
We found each definition by timing the flow's own ``final.spef`` in sta and comparing.
A wrong guess, such as setup and hold without the derates, is off by tens to hundreds of picoseconds, the right one by about one.

.. list-table::
   :header-rows: 1

   * - Arc
     - What the model holds, and what ``scripts/view_timing.tcl`` measures
   * - Input setup and hold
     - At the worst register of each input and clock: data arrival less the capture clock's insertion plus the register's setup time, and clock insertion less data arrival plus hold time, with the constraints' 5% derates. Ends without a clock (the reset's maximum delay to a gate) give no arc.
   * - Clock tree path, minimum and maximum
     - Earliest and latest clock pin from the clock port, the partitions' registers through the tree delays of their own views (``report_clock_latency -include_internal_latency``), without derates
   * - Clock to output, early and late
     - Earliest and latest arrival at the output from the clock's rising edge, without derates

Every table is read at no load outside the block (the first load index, which is the port's own load) and at two port transitions that are index points of every slew axis: 0, as the writer saw the ports, and 0.174 ns, near what a chip's driver gives.
The timing run sets the same transition on every input.

Tolerance
---------

On the same parasitics, the model writer's timer and sta differ by little, except on the late clock to output.
The late table lies between 0.7 ps below and 12.9 ps above sta's arrival, and above the layout tool's own too: on the flow's parasitics its ``report_checks`` gives ``rpt_valid`` rise at 3.92293 ns both early and late, the early table 3.92293 ns and the late table 3.92807 ns.
The writer adds this margin itself, so the late arcs are pessimistic.
Both runs below read the same models as the check.

.. list-table:: Model less measurement on the same parasitics, worst of both transitions (ps)
   :header-rows: 1

   * - Parasitics
     - Corner
     - Setup
     - Hold
     - Insertion min
     - Insertion max
     - Clock to output early
     - Clock to output late
   * - flow's ``final.spef``, flow's model
     - slow
     - -1.3
     - +1.2
     - -0.3
     - +0.3
     - +2.9
     - +9.1
   * -
     - typ
     - +1.3
     - -1.2
     - -0.3
     - -0.2
     - +2.0
     - +4.4
   * -
     - fast
     - +1.3
     - -1.2
     - -0.2
     - -0.2
     - +1.4
     - +4.1
   * - sign-off's, new model
     - slow
     - +1.3
     - -1.0
     - -0.4
     - -0.2
     - +3.0
     - +12.9
   * -
     - typ
     - +1.4
     - -1.3
     - -0.2
     - -0.2
     - +1.2
     - +4.6
   * -
     - fast
     - +1.0
     - -0.9
     - -0.2
     - -0.2
     - -1.0
     - +2.7

The check allows 3 ps either way on setup, hold and insertion, 5 ps on the early clock to output, and 5 ps below to 15 ps above on the late one.
The largest early and late differences are on ``scan_out[19]``, which leaves the ring node over a long wire (0.59 ns transition at the pin).
Each corner has 1,588 arcs over the two transitions, and all of them lie within the tolerance: ``view timing: 1588 arcs within tolerance`` at slow, typical and fast.

Before and after
----------------

The flow's extraction and sign-off's differ by more than the corner's scaling, because they are different extractions.
At slow the flow's model was 18 ps pessimistic on the maximum insertion and 17 ps optimistic on the minimum, and single arcs were off by up to 0.32 ns.

.. list-table:: Slow corner, zero transition, ns. Measured is sta on sign-off's parasitics.
   :header-rows: 1

   * - Arc
     - Flow's model
     - New model
     - Measured
   * - ``clk`` insertion, maximum
     - 3.067
     - 3.049
     - 3.049
   * - ``clk`` insertion, minimum
     - 2.444
     - 2.461
     - 2.461
   * - ``clk`` insertion, maximum at 0.174 ns transition
     - 3.183
     - 3.158
     - 3.158
   * - ``rpt_ready`` setup, rise
     - 0.338
     - 0.416
     - 0.415
   * - ``scan_in[7]`` setup, rise
     - -0.004
     - 0.291
     - 0.291
   * - ``scan_in[7]`` hold, rise
     - 0.621
     - 0.347
     - 0.347
   * - ``rpt_valid`` clock to output, late, rise
     - 3.928
     - 3.967
     - 3.964
   * - ``scan_out[19]`` clock to output, late, rise
     - 5.546
     - 5.873
     - 5.860

.. list-table:: Flow's model less measurement on sign-off's parasitics, worst of both transitions (ps)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Insertion min
     - Insertion max
     - Clock to output early
     - Clock to output late
   * - slow
     - -301.9
     - +281.1
     - -17.1
     - +25.9
     - -319.5
     - -314.2
   * - typ
     - -90.7
     - +91.2
     - +32.3
     - +36.1
     - +103.8
     - +104.3
   * - fast
     - +98.0
     - -88.8
     - +57.1
     - +39.7
     - +137.0
     - +137.7

The 3.167 ns of ``clock_insertion_slow.txt`` is no model figure.
That run keeps the constraints' ``sg13g2_buf_4`` on ``clk``, which gives the pin a 0.099 ns transition and adds its own 54 ps.
At that transition and without the buffer, sta gives 3.112 ns on sign-off's parasitics, the new model 3.113 ns and the flow's 3.136 ns.
So the flow's slow model was not short of the measured insertion once the chip's own driver is counted on the chip's side.

Bad inputs
----------

``make check-views-bad`` failed on both, as it must:

- The release's flow-extracted slow model against sign-off's slow parasitics: 1,489 of 1,588 arcs outside, among them ``FAIL: outside tolerance: clock_tree_max clk to clk rise at 0.0 ns, model 3.06747, measured 3.04906, difference +0.01841``.
- The top's LEF with the first shape of ``ring_clk`` moved 2 um east: ``FAIL: LEF shape of pin ring_clk on Metal2 (1760.140, 3665.800, 1760.340, 3666.600) has no GDS pin shape with that label``, and the GDS shape it left is reported as missing from the LEF.

Abstract
--------

The abstract check reads the LEF on its own and the GDS with KLayout, through the stream map that ``flow/common/gds.py`` writes with: pin shapes on datatype 2 and their labels on datatype 25 of each metal.
The top's LEF has 204 pins and 347 shapes (62 on Metal2, 140 on Metal3, 145 on TopMetal2), and the partition's 143 pins and 198 shapes (141 on Metal3, 57 on TopMetal1).
Every LEF shape matched a GDS pin shape of the same layer and box carrying the pin's label, and every GDS pin shape a LEF shape, at both levels.
A supply pin has one label for all its shapes, so the other shapes take their name from the net that joins them to the labelled one: through the grid next to the pin layer at the top (4 s), and down to the cells' rails in the partition (23 s).
The die area matched the LEF size, and each signal pin's direction matched the routed netlist's port.

Not checked
-----------

- Transitions other than 0 and 0.174 ns, and loads outside the block: the rest of each table comes from the driving cell's own table and is not compared.
- The minimum pulse width and minimum period arcs, and the partition's Liberty models, which the top's sign-off and the flat timing check read.
- Shift-mode timing, which no model holds.
- The late clock-to-output margin of the writer, which its help does not describe. The check bounds it by the 15 ps tolerance and no more.
- Directions from the GDS, which holds none. They are compared with the netlist, and the supplies' use with their names.
- The LEF's obstructions and antenna figures.
- A full ``make signoff`` with the new rules. They ran only on the copy of the release's results described above.
