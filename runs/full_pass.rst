First full pass through sign-off
================================

This record follows both levels from the netlists of the trial placement through clock trees, routing, ECO rounds, GDS and the sign-off command, and lists what each run found and what changed because of it.
Every run used eight threads for the layout and six or eight for sign-off.
The layout flow takes about four minutes a level, a whole sign-off run of the partition 17 to 21 minutes, and one of the top about 14 minutes.

Runs and what they changed
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Found
     - Change
   * - Partition, whole sign-off, commit 55808dd
     - ``fail unread_input: 8 unread inputs ... ctl_root_index[0]`` in structure, 25 of 30 mutants caught; every other check passed
     - The unread port and the top's 168 flops behind it removed (1a607b4); five directed tests added to the testbench (570665d), after which 29 of 30 are caught
   * - Partition, layout flow, commit 1a607b4
     - Global routing left three crowded gcell edges (usage 29 of 27) at the east pin row, crossed by ``bin_power`` wires climbing 250 um past the clock and scan pins
     - The bin path's pins moved to the south end of the row, beside their registers (d79f2c0)
   * - Top, timing and layout checks, commit d79f2c0
     - Clock slew 357.56 ps (limit 150) at ``ant_data[23]$_DFF_P_/CLK``, a strip register on the top edge of ``u_antenna0`` that no strip tree took
     - Every strip register joins the tree of the nearest partition (8a3a31b)
   * - Scan shift simulation of the routed top, commit d79f2c0
     - Chains 0 to 15 of length 0: the partitions' scan outputs were open in the top's RTL
     - The partitions drive ``scan_out[15:0]`` (fb062fd); ``scan_shift.rst`` has the run
   * - Top, layout flow, commit 8a3a31b
     - One crowded gcell edge (usage 23 of 22) at the column's west edge, where ``u_antenna3``'s control and scan wires run north
     - A 3.84 um corridor without cells between the partitions and the column, counted in the outline (ba2656b)
   * - Top, ECO round of the same run
     - Setup went from +0.473 to -0.199 ns, because the round read sign-off's parasitics of the layout before
     - A new final database drops its level's sign-off parasitics (ba2656b), and ECO rounds read a copy taken after each first sign-off run (7d36ce8)
   * - Top, floorplan check, commit ba2656b
     - ``antenna port group serves the antenna ports (1 cells do not)``: a setup repair buffer between two column cells stood in the strip
     - Cells in the strip that serve only the column move out to it (64c4800)
   * - Top, whole sign-off, commit 7d36ce8
     - Crossings: the ring node's synchronizers matched no entry. Slack: removal in shift mode missed by up to 0.043 ns at ``u_core_reset.u_sync``. RTL: ``ring_out_frame`` and twelve ``line_frame`` registers differed. LVS: the partition had no passing run yet
     - The crossing entry names the handshake's source registers (0610616); a delay cell ahead of the synchronizer's reset pins in the ECO round (234f67b); the frame line is a packed vector, which both the RTL reader and synthesis number alike (124183d)
   * - Top, the same run
     - The kit's extra DRC rules had run for over 20 minutes on the flat top when the run was stopped
     - The top's runs leave them out, as a release does above 10,000 cells (f32f702)
   * - Partition, whole sign-off, commit f32f702
     - ``SIGNOFF PASS ginan_antenna: 29 passed``
     -
   * - Top, whole sign-off, commit f32f702
     - ``SIGNOFF PASS ginan_prd: 30 passed``, with the partition's run above as its levels check
     -
   * - ``make signoff`` from a clean checkout, commit 7bd83ca
     - Both partition runs passed. The top's final run failed slack: -2.661 ns setup on the core reset's buffer chain into ``u_antenna3/rst_n``, and recovery missed by up to 1.347 ns at 58 flops. Flat timing failed on the same path (-2.684 ns), and the run was stopped there
     - The second ECO round had started from ``5_final``, whose reset chain had detoured in detailed routing (``sg13g2_buf_2`` cells driving 318 to 387 fF), while it read the parasitics of the first round's repaired layout and so saw no miss. A round now starts from the database that sign-off judged, copied beside its parasitics (1a6a7bb)
   * - Top of that build, one more ECO round with commit 1a6a7bb's scripts, and a whole sign-off
     - The round read -2.668 ns before repair, as sign-off had, and +0.194 ns after. ``SIGNOFF PASS ginan_prd: 31 passed``, with setup 0.122 ns and hold 0.103 ns in ``func``, and the record within 2% of ``signoff.csv``
     - A whole ``make signoff`` from a clean checkout with the fix is still to run

The partition's run and the top's last run are excerpted in ``signoff_ginan_antenna.txt`` and ``signoff_ginan_prd.txt``.

Slack at sign-off
-----------------

Setup and hold slack in ns, from the sign-off command's timing of each level on its own parasitics.
The top is timed with the routed partition's views.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Partition, ``func``
     - 0.493
     - 0.198
     - 3.211
     - 0.098
   * - Partition, ``shift``
     - 21.639
     - 0.198
     - 23.477
     - 0.098
   * - Top, ``func``
     - 0.134
     - 0.314
     - 2.699
     - 0.094
   * - Top, ``shift``
     - 0.170
     - 0.314
     - 4.719
     - 0.094

Surviving mutants
-----------------

The mutant checks of both levels pass, and each survivor left was traced by hand on the testbench and the specification.
None changes anything that the ports or the registers show, so none gets a test of its own.
``surviving_mutants.rst`` gives the full argument for each but the reset synchronizer's, with a side-by-side simulation of each survivor against the design, and ``reset_sweep.rst`` the test that now catches the reset synchronizer's.

- ``head_valid`` never reset, and the partition's ``clock_enable_q`` never reset: the flop differs only from the reset's assertion to the next clock edge, while every register that reads it is held in reset by the same core reset. A sweep of the ``core_reset`` run over 264 release times and both clock phases gave the same reports with and without each.
- ``head_valid_next`` stuck at 1 for ``wrap_power``: the port changes only between head beats, and the top loads its wrap total only on the head beat.
- ``energy_valid`` stuck at 1 or inverted for the pending energy and clip: the energy holds from ``energy_valid`` until the next root's first sample, long after the clip product is taken, and ``NOISE_CLIP`` is copied at the arm and is the same for every root of an occasion.
- The top's root clock gate enable stuck at 1: it changes only power.
- The ``ROOT_INTERVAL`` register's compare stuck: the scheduler spaces roots at exactly 256 cycles, so the longest and the last interval are always equal.
- The reset synchronizer's ``test_mode`` mux in the partition: the twiddle unit's clock is stopped from reset until the first arm, so an early release changes nothing.
- The top's noise accumulator enable: the sum is taken only in the cycle after a root's last write, and the accumulator restarts at each root's first write.

Not checked by these runs
-------------------------

The top's sign-off leaves out the kit's extra DRC rules, which the partition's run includes.
The partition's Liberty views are not held to its layout by sign-off, so flat timing (``flat_timing.rst``) stands in for that.
A sweep of the core reset over 264 release times, run outside the committed testbench, fired the list head's assertion ``matched list head not replaced in the next cycle`` at three of them: a match just before the reset is evaluated at the next gated clock edge after it, because the simulator does not cancel the pending check on the asynchronous reset.
The reports and registers of those runs were right, and the assertion is unchanged.
