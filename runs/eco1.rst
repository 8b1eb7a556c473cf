ECO 1: the end window
=====================

Release 1.0.1's partitions took subcarriers until the end report was queued, and an input error needs three registers to reach the scheduler.
An error on a subcarrier in the last cycles of an occasion therefore set ``STATUS.INPUT_ERROR`` but not the end report's flag, and the status bit could rise after ``STATUS.RUNNING`` had fallen.
Release 1.1 fixes this as a functional ECO on release 1.0.1's routed top, which make rebuilds unchanged from the frozen sources and flow scripts.
The partition is not touched.

The change
----------

The patch (``eco/ginan_prd_eco1.patch``) changes three lines of ``prd_scheduler.sv``:

- ``ctl_capture_enable`` is cleared on the first edge at which the occasion is drained, instead of in the cycle after the end report is queued.
- The end word's input error flag is ``input_error_seen | (|input_error)``, so an error still in the top's four input error registers when the end word is loaded counts too.

The drain condition comes five edges before the end report can be queued, so the partitions take their last subcarrier five edges before ``rpt_valid`` rises with the end report (queue empty), and that subcarrier's error reaches the end word with no cycle to spare.
The end report's latency, the detection reports and the register map are unchanged.

On the routed netlist the change needs two gates, which ``flow/ginan_prd_eco1/eco.tcl`` finds from the register names and checks by function before it edits anything:

.. list-table::
   :header-rows: 1

   * - New cell
     - Function
     - Connection
     - Placed at (um)
   * - ``eco1_drained_inverter`` (``sg13g2_inv_1``)
     - drained, from the NAND4 of the drain condition (``_21595_``, net ``_05573_``)
     - replaces ``end_push`` on pin A1 of the capture enable's next-state gate (``_32562_``)
     - 1873.44, 2245.32
   * - ``eco1_error_or`` (``sg13g2_or2_1``)
     - ``input_error_seen`` OR the input error event's OR4 (net ``_16497_``)
     - drives pin B1 of the end report flag's load mux (``_21674_``)
     - 1872.48, 994.14

Both cells sit beside the gate they drive.
The script takes out the 47 fill cells within 12 um of them, legalizes the two cells with every other cell locked, and fills the gaps again.
It then removes the wires of the nets whose pins changed, routes them incrementally (global, then detailed), repairs antennas, and extracts the result as the other stages do.
No cell was resized and none moved.

Run
---

Development run: ``make flow-eco1 THREADS=8`` on release 1.0.1's build (commit 9fa5a0e's layouts), then ``signoff run signoff/ginan_prd_eco1.toml -j 8 --record`` with the sources of commit 031eb52, which gave ``SIGNOFF PASS ginan_prd_eco1: 32 passed``.
The ECO stage took 43 seconds and gave the same ``final.def`` checksum on a second run, and again in release 1.1's run from a clean checkout (``release_1_1.rst``), whose ``SIGNOFF PASS ginan_prd_eco1: 33 passed`` with ``--release`` gave the same figures.

The sign-off command's frozen check compared the ECO's layout with release 1.0.1's routed top:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass layer/TopVia1: 0 changes
           pass layer/TopMetal1: 0 changes
           pass layer/TopVia2: 0 changes
           pass layer/TopMetal2: 0 changes
   figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

Nine nets were rerouted.
Six of them changed their pins: ``_05573_`` (drained, low), ``eco1_drained``, ``_00622_`` (``end_push``, which lost a load), ``net908`` (``input_error_seen``, which now feeds the OR), ``_16497_`` (the input errors' OR4, one more load) and ``eco1_report_error``.
The detailed router moved three more off the new cells' sites: ``clknet_leaf_13_clk``, ``net1304`` and ``u_scheduler.timed_out``.
The clock leaf's new route moved the top's latest ``clk`` insertion at the slow corner from 2.253 to 2.254 ns and the list SRAMs' latest from 2.202 to 2.201 ns (``make handoff``'s clock insertion report on sign-off's parasitics), and left the fast corner's report unchanged.
Every rerouted net stays on Metal1 to Metal5, so TopMetal1 and TopMetal2 are frozen too.
The goals hold these figures: at most 2 cells added, none resized, at most 9 nets rerouted.

Timing
------

Sign-off's figures before (release 1.0.1's run) and after (the development run above), with extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Release 1.0.1
     - After the ECO
   * - Setup, ``func``, slow
     - 0.153664
     - 0.153664
   * - Setup, ``shift``, slow
     - 0.153578
     - 0.153578
   * - Setup, ``func``, fast
     - 2.768827
     - 2.768811
   * - Setup, ``shift``, fast
     - 4.732059
     - 4.732059
   * - Hold, ``func``, fast
     - 0.093415
     - 0.093415
   * - Hold, ``shift``, fast
     - 0.093415
     - 0.093415
   * - Hold, ``func``, slow
     - 0.309538
     - 0.309537
   * - Hold, ``shift``, slow
     - 0.309597
     - 0.309597

The ECO stage's own report, on the flow's extraction without OCV, gives the paths through the new gates:

.. code-block:: text

   u_scheduler.ctl_capture_enable$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    8.941    4.388    4.553 (MET)   setup, slow
   u_scheduler.ctl_capture_enable$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    0.791    1.107    0.317 (MET)   hold, fast
   u_scheduler.end_word[40]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)          8.929    5.063    3.866 (MET)   setup, slow
   u_scheduler.end_word[40]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)          0.841    1.524    0.683 (MET)   hold, fast

No timing round on sign-off's parasitics was needed.

Verification
------------

- The equivalence check proves the ECO's netlist equal to the patched RTL's synthesis register by register, and the RTL check matches it with the patched RTL.
- Six new testbench runs cover the end window (design review, cases E1 to E4). ``end_window_errors`` puts an input error at each of the last eight port cycles before capture stops and at three after, each in its own short occasion: all eight before the stop are flagged in the end report and in ``STATUS``, and none after (figure ``end_window_errors`` = 8, a goal of the ECO's configuration).
- The configuration's fault run puts release 1.0.1's scheduler back into the patched copy, and the bench must fail on it. Five of the six new runs fail there; ``end_window_arm`` passes on both releases, since the fix does not change how arms are taken.
- The sky130 comparison runs the patched RTL's sky130 netlist against the ECO's routed netlist on ``collisions`` and on the new ``late_error`` case, whose 140th subcarrier arrives in the last port cycle that the partitions take (``late_error_case.rst``).

Hand-off
--------

``make handoff`` takes the top from the ECO's database and its views from sign-off's parasitics of the ECO's layout.
The manifest script now fails unless the handed partition's GDS, netlist, LEF and Liberty have release 1.0.1's manifest checksums, and unless the top's LEF has the outline and pins (the SIZE line and every PIN block) of release 1.0.1's top LEF, which the build writes beside it.
Both were seen to fail once on a bad input, on a copy of the development run's hand-off folder:

.. code-block:: text

   ring_clk's pin moved 0.48 um:   manifest: the outline or pins of ginan_prd.lef differ from build/flow/ginan_prd/views/ginan_prd.lef
   one newline added to a Liberty: manifest: ginan_antenna/ginan_antenna_typ.lib differs from runs/release_1_0_1_manifest.txt (...)

Not checked
-----------

- The STATUS reads over the ring come about 145 cycles apart, so "``STATUS.INPUT_ERROR`` no later than ``STATUS.RUNNING`` falls" is checked only by reads that fall after the fall, not at its exact edge.
- A timeout with no repetition at all counts from the arm, which the ports do not show, so that case is not placed in the end window.
- The sky130 netlist of the patched sources has 865 more cells than release 1.0.1's (118,407 against 117,542), from resynthesis of the whole top. The cause was not analysed, and it has no bearing on the ECO's layout.
