ECO 2: refused arms in the end report
=====================================

Release 1.3.1 makes end report bit 38 the flag ``arm_refused`` (specification, "Refused-arm flag").
It is the first functional change after release 1.3, and it is made as it would be on a chip whose base masks are made: a metal-only ECO on release 1.3's routed top that rewires spare cells and adds, moves or resizes nothing.
Release 1.3's sources, flow and constraint scripts are unchanged, so make rebuilds its routed top, and the ECO stage starts only from a ``final.def`` with release 1.3's checksum (``eco/release_1_3_top.sha256``, ``4d5f64c7…`` in ``release_1_3.rst``).

The change
----------

The RTL patch (``eco/ginan_prd_eco2_rtl.patch``) adds the register ``arm_refused_seen`` to the scheduler, on the counter clock, and takes bit 38 of the report queue's push word from ``arm_refused_seen | (arm_pending & running)`` when ``end_push`` is high.
The patched synthesis has 4,483 registers, one more than release 1.3's, because ``end_word`` keeps its constant bit 38 register, which the routed top keeps too.

In release 1.3's netlist the push word's bit 38 is one a22oi (``_19719_``) that selects ``u_scheduler.end_word[38]`` beside ``end_push`` and ``u_sequential_test.decision_slot[0]`` (detection bit 38) on its other side.
``flow/ginan_prd_eco2/eco.tcl`` finds it from the register names and checks both sides before it edits anything.
Synthesis folded the select into no other place: the only other reader of ``end_word[38]`` is the register's own hold gate, and its ``Q`` also feeds the scan chain.

The scheduler spreads over most of the column's height.
Its arm registers lie near y = 2,330 um and its end-word registers beside the report queue near y = 955 um.
The stage takes the group nearest ``u_scheduler.arm_pending``, ``spare_g12`` (41.6 um away), which has every kind it needs, and drives the flag to the queue's select over about 1.4 mm through the group's ``buf_4``.

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Role
     - Inputs
   * - ``spare_g12_flop0``
     - ``u_scheduler.arm_refused_seen``; ``Q`` drives the new net of that name
     - ``D`` from the nor2; ``CLK`` on ``clknet_leaf_3__00587_``; ``RESET_B`` on ``net3000``; ``SCE`` on ``net2495``; ``SCD`` on ``u_thresholds.entry_held[1]``
   * - ``spare_g12_aoi0``
     - NOT ``arm_refused``
     - ``u_scheduler.arm_pending``, ``net926`` (running), the flag
   * - ``spare_g12_inv0``
     - ``arm_refused``
     - the a21oi
   * - ``spare_g12_buf0``
     - ``arm_refused`` at the queue's select, in place of ``end_word[38]`` on ``_19719_/B1``
     - the inverter
   * - ``spare_g12_nor0``
     - the flag's next state, NOT ``arm_accept`` AND ``arm_refused``
     - ``_05196_`` (the accepted arm, the copy gate's enable), the a21oi

The stage taps for each signal the nearest net that carries it, unless that net has no load free and a net with one lies within 100 um.
Every tapped net had a load free, so none reaches 8: ``u_scheduler.arm_pending`` and ``net926`` have 5 loads after the ECO, ``_05196_``, the clock leaf and the reset net 6, and the scan-enable net 7.
The scan chain that passed from ``u_thresholds.entry_held[1]`` to ``u_scheduler.occ_ncs[6]`` now passes through the spare flop.
The group's used inputs leave the ties ``spare_g12_low`` and ``spare_g12_high``, whose cells stay in place, and the other spares of the group keep their ties.
``eco/ginan_prd_eco2_spares.txt`` lists the five spares and no net, and make stops if the stage used others.

Routing
-------

The stage removes the wires of the nets whose pins changed and routes them incrementally, with the global router given no capacity on TopMetal1.
A first trial that lowered the routing layers to Metal5 instead made the detailed router take every wire on TopMetal1 for a fault: it rerouted 1,517 nets, 108 of them off TopMetal1, and the fast corner's hold went to -0.173 ns.
With the layers kept and TopMetal1's capacity at 0, the router moved no other net, and every new wire lies on Metal1 to Metal5 (the long net on Metal2 to Metal5).
The router's antenna step put one jumper on one of the changed nets, and the detailed route ended with no marker.

.. figure:: ginan_prd_eco2_region.png
   :alt: The ECO's region in the east column, about 136 by 1,566 um, with the five used spares of group g12 at its top and the push word's select near its foot

   The ECO's region: used spares in yellow, the changed nets' wires by layer, with the spares and the select magnified (``make runs/ginan_prd_eco2_region.png``).

The 15 rerouted nets are the five new ones (``u_scheduler.arm_refused_seen``, ``eco2_arm_refused_n``, ``eco2_arm_refused``, ``eco2_end_arm_refused`` and ``eco2_arm_refused_next``), the six tapped nets, the scan link ``u_thresholds.entry_held[1]``, ``u_scheduler.end_word[38]``, which lost the select, and the two ties.
The goal ``nets_rerouted`` is held to that figure.

Run
---

Development run: ``make flow-eco2 THREADS=8`` on a build of release 1.3 (the layouts of ``release_1_3.rst``, whose ``final.def`` checksums it checks), 21 seconds, and the same ``final.def`` (``bf3db281…``) on a second run.
Then ``make signoff-eco2 SIGNOFF_FLAGS=--record THREADS=8`` at commit 35175a4 gave ``SIGNOFF PASS ginan_prd_eco2: 32 passed; not applicable: rebuilt, record`` in 13 minutes.
Its frozen check compared the ECO's layout with release 1.3's routed top:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 156 s
           note: clock_tree: frozen.except allows 1 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

The one clock tree change is the new sink ``spare_g12_flop0``, which the configuration lists as the exception.
Equivalence with the patched RTL's synthesis passed register by register, the spare flop paired with ``u_scheduler.arm_refused_seen`` by its output net's name.

Figures before and after
------------------------

Sign-off's figures of release 1.3's run (``release_1_3.rst``) and of the ECO's run above, with sign-off's extraction and 5% OCV:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - Setup WNS, ``func``, slow (ns)
     - 0.183
     - 0.185
   * - Setup WNS, ``shift``, slow (ns)
     - 0.208
     - 0.208
   * - Setup WNS, ``func``, fast (ns)
     - 2.6857
     - 2.6856
   * - Hold WNS, ``func`` and ``shift``, fast (ns)
     - 0.1077
     - 0.1078
   * - Hold WNS, ``func`` and ``shift``, slow (ns)
     - 0.2902
     - 0.2899
   * - ``power_mw`` (typical, workload run)
     - 279.890
     - 279.899
   * - Static IR drop, VDD
     - 0.260%
     - 0.260%
   * - Wire length (um)
     - 1,863,163
     - 1,864,923
   * - Vias
     - 204,981
     - 205,058
   * - Registers, synthesized
     - 4,482
     - 4,483
   * - Cells placed, cell area (um2)
     - 27,133, 491,623
     - 27,133, 491,623
   * - Nets rerouted
     - 
     - 15

The worst setup path is unchanged (``u_combine.queue_read[1]`` to ``u_thresholds.drop_held[11]``) and gained 1.4 ps from the new extraction.
The slow corner's hold WNS lost 0.3 ps on ``u_sequential_test.local_max5`` to ``u_peak_finder.candidate[5]/SCD`` and the fast corner's setup WNS 0.03 ps on ``scan_in[13]`` to ``u_antenna3/scan_in[1]``, neither of which the ECO touched.
The largest loss at one endpoint is 72 ps of setup at the slow corner on ``u_scheduler.arm_pending`` to ``u_scheduler.occ_windows[2]/SCD``, the scan link whose source net now carries the a21oi and the spare flop, which keeps 6.0 ns.
The flag's own paths keep 1.94 ns of setup into the queue's bit 38 entries and 0.18 ns of hold on the new scan link at the fast corner (the ECO stage's report on its own extraction).

What failed or was not checked
------------------------------

- The first routing trial, with the routing layers lowered to Metal5, rerouted 1,517 nets (above). It was not kept.
- The push-cycle edge of review case E1 is covered by the main testbench's end-window sweep on the RTL and, through gate-level simulation, on the netlists. The sky130 comparison's ``refused_arm`` case refuses its arm about 9,000 cycles before the end report.
- A mutant that also sets the flag on an arm refused while idle can't be seen at the ports, because the counter clock is stopped while idle, and the core reset's clear of the flag is hidden by the clear of the next accepted arm.
- The spare check's distance from the farthest cell to a free spare of each kind is reported with no bound, since a metal-only ECO can't add spares.
