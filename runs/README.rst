Runs
====

``runs.csv`` holds one row for each run of the layout flow: stage reached, setup WNS and TNS at the slow corner, hold WNS, global-route overflow, router DRC count, standard-cell area and commit.
Hold is not timed before the clock tree, and overflow and DRC count only once a level is routed.
Each run that decided something has a short record here.
``signoff.csv`` holds the main figures of the last recorded sign-off run of each level, which the sign-off command's record check compares against; it is written by ``signoff run --record`` (``make signoff SIGNOFF_FLAGS=--record``).
``signoff_*.txt`` are short excerpts of the clean run's sign-off reports, ``release_ginan_*.txt`` those of release 1.0 and ``release_1_0_1_ginan_*.txt`` those of release 1.0.1 and ``release_1_1_ginan_*.txt`` those of release 1.1; ``release_manifest.txt``, ``release_1_0_1_manifest.txt`` and ``release_1_1_manifest.txt`` are copies of the three releases' hand-off manifests, which ``scripts/handoff_manifest.py`` writes.

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - ``first_synthesis.rst``
     - Cell counts per level and ``PEAKS_PER_WINDOW`` = 1
   * - ``trial_placement.rst``
     - The outline from measured areas, and placed timing at both levels
   * - ``route_partition.rst``
     - Clock tree and routing of the partition, first pass
   * - ``route_top_strip.rst``
     - Clock and hold buffers of the antenna strip kept inside it
   * - ``route_top_congestion.rst``
     - Global-route layer adjustments at the top
   * - ``route_top_signoff.rst``
     - The top's ECO rounds against the sign-off parasitics
   * - ``full_pass.rst``
     - Both levels through the sign-off command, the RTL and layout fixes that the runs called for
   * - ``release_1_0.rst``
     - Release 1.0: ``make release`` from a clean checkout, both levels signed off with the release bars
   * - ``release_1_0_1.rst``
     - Release 1.0.1: the hand-off corrections, signed off the same way
   * - ``clean_signoff.rst``
     - The first whole ``make signoff`` from a clean checkout that passed, at RTL freeze
   * - ``surviving_mutants.rst``
     - Why no input tells the surviving mutants of both levels apart from the design
   * - ``reset_sweep.rst``
     - Next-cycle assertions under a core reset, the reset synchronizer's mutant, the shortest reset assertions, and the register run
   * - ``scan_shift.rst``
     - Scan shift through every chain and the four-state reset simulation, which found the partition chains unconnected at the top
   * - ``flat_timing.rst``
     - Timing of the whole design with the partitions flat
   * - ``idle_power.rst``
     - Idle against full-load standard-cell power
   * - ``sky130_comparison.rst``
     - The sky130 and the routed IHP netlists on one four-repetition occasion
   * - ``release_1_1.rst``
     - Release 1.1 from a clean checkout: verdicts of all three configurations, figures, own checks
   * - ``eco1.rst``
     - Release 1.1's functional ECO on the routed top: the change, the frozen check, timing before and after
   * - ``late_error_case.rst``
     - The late-error occasion of the sky130 comparison, and the cycle of its error
   * - ``handoff_sdc.rst``
     - Hand-off SDCs with port delays as numbers per corner, read without the sign-off command
   * - ``handoff_views.rst``
     - The top's timing models from sign-off's parasitics, checked arc by arc, and both levels' LEF pins against their GDS
   * - ``flow_timing.rst``
     - The flow's corners timed on sign-off's extraction and scale, so that the flow's final slack predicts sign-off's
   * - ``power_recovery.rst``
     - Release 1.2's clock gating: the folded RTL's baseline, the power breakdown (tables in ``power_recovery/``), each change's gain, and figures before and after
   * - ``release_1_2.rst``
     - Release 1.2: ``make release`` from a clean checkout, both levels signed off with the release bars
   * - ``spare_cells.rst``
     - Release 1.3's spare groups: their inventory, the distance figure, the one free load, and figures before and after against release 1.2
   * - ``release_1_3.rst``
     - Release 1.3: ``make release`` from a clean checkout, both levels signed off with the release bars
   * - ``views_writer.rst``
     - Why the top's slow model misses the views check by 1.24 ps, and the model writer's trials that did not mend it
   * - ``eco2.rst``
     - Release 1.3.1's metal-only ECO on release 1.3's routed top: the spares used, the nets rerouted, the frozen check, figures before and after
   * - ``release_1_3_1.rst``
     - Release 1.3.1: ``make release`` from a clean checkout, the partition and the ECO'd top signed off with the release bars
   * - ``buffer_halves.rst``
     - Release 1.4: every antenna writes a repetition into the half in which the top opened it
   * - ``release_1_4.rst``
     - Release 1.4: ``make release`` from a clean checkout, the top's record renewed and its sign-off run again on the same layout
   * - ``held_shares.rst``
     - Release 1.5: held shares, halves in use and repetitions in order, with the review's cases as tests
   * - ``release_1_5.rst``
     - Release 1.5: ``make release`` from a clean checkout, the record renewed from its build, and both levels' sign-off runs with the release bars on the same layouts
   * - ``flat_hold_strip.rst``
     - Hold repair of the top against the flat timing check's reference, and cells that leave the antenna strip's group once they no longer serve it

The pictures ``ginan_antenna_place.png`` and ``ginan_prd_place.png`` show the placed levels, and ``ginan_antenna_route.png`` and ``ginan_prd_route.png`` the routed ones, drawn from their DEFs by ``make flow-pictures flow-route-pictures``; ``ginan_antenna_spares.png`` and ``ginan_prd_spares.png`` mark the spare groups of the routed levels, and ``ginan_prd_eco2_region.png`` shows the region of release 1.3.1's ECO.
