Flow timing against sign-off
============================

Up to release 1.0 every build's first sign-off run of the top missed setup on the ring node's address into the register file's read data (-0.276 ns in release 1.0's run), while the flow's final database read the same path as met.
Two ECO rounds on sign-off's parasitics then closed it.
This record follows how the flow's timing was brought to sign-off's, and what the runs of commit 1ddbb01 gave.

Cause
-----

The flow timed both corners on one nominal extraction, while sign-off scales every capacitance of its extraction by 1.12 at the slow corner and by 0.88 at the fast one.
A first change scaled the flow's own extraction the same way, and timed release 1.0's routed layouts again.
The partition then read 0.402 ns of setup against sign-off's 0.493 ns, and the top 0.279 ns against 0.127 ns, so the scale alone did not bring the two together.

Compared net by net, the router's own extraction gave the partition's small nets a median of 7% more capacitance than sign-off's extraction of the same DEF with the same rules file, and the top's long nets about 4% less.
It keeps coupling capacitances well below the 0.1 fF threshold that OpenROAD's extraction grounds.
The worst top path shows it: the ring address flop's output net carried 134 fF in the flow at slow and 139.9 fF at sign-off.
OpenROAD's extraction of the flow's DEF gave sign-off's nominal SPEF exactly (every net's total capacitance and resistance equal).

Fix
---

- Placement, clock tree and global-route estimates scale the wire and layer capacitance per corner as sign-off does (``flow/common/setup.tcl``).
- The final and ECO stages write the stage's DEF, extract it in OpenROAD with the kit's rules (``flow/common/extract.tcl``), and read a copy per corner with sign-off's scale in its unit line.
- The routed partition's timing views read the same per-corner parasitics.

The top's global routes still read the ring path about 1.3 ns better than extraction, so ``5_final`` of the top missed it by 0.745 ns.
The first ECO round, which runs on the flow's own extraction before any sign-off run, repaired it to 0.107 ns, and sign-off then agreed.

Results
-------

``make signoff-antenna signoff-prd THREADS=8`` in a clean clone of commit 1ddbb01 (the first runs), followed by the final runs with ``--record``.
"Flow" is the flow's final database after its own ECO round, as sign-off reads it. Slacks in ns, at the slow corner for setup and the fast one for hold, ``func`` mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Release 1.0 flow
     - Release 1.0 sign-off, first run
     - 1ddbb01 flow
     - 1ddbb01 sign-off, first run
   * - Partition
     - setup
     - 0.550
     - 0.493
     - 0.834
     - 0.835
   * - Partition
     - hold
     - 0.098
     - 0.098
     - 0.091
     - 0.082
   * - Top
     - setup
     - 0.355
     - -0.276
     - 0.107
     - 0.107
   * - Top
     - hold
     - 0.100
     - 0.093 (either mode)
     - 0.098
     - 0.098

The flow's slack now equals sign-off's within 1 ps on every register-to-register path at both corners.
The one difference left is on input ports at the fast corner (the partition's ``ctl_noise_clip`` inputs into ``noise_clip_q``, 9 ps).
Port budgets count from the register nearest the mean clock arrival, which the flow's two-corner session picks across both corners and sign-off picks at each corner alone, so the reference register differs.
Release 1.0's top figures of the flow are from ``5_final``, because its first ECO round's log was overwritten by the second, and its first sign-off run's log gives hold only as the least over both modes.

The assertion change of commit 6c64c48 moved the top's netlist by two cells, so the top was laid out again.
Its flow's final database read 0.154 ns of setup and 0.093 ns of hold, and sign-off's first run 0.1537 ns and 0.0934 ns, while ``5_final`` before the first ECO round had read -0.148 ns.

The second ECO round, on sign-off's parasitics, changed no net at either level (``FLW-0070 0 nets changed in this round`` at the top), so the round that the build always runs after the first sign-off run is now only there for the last violations.
The stated tolerance for the flow against sign-off is 10 ps on every check, which the input ports' 9 ps sets.

Not checked
-----------

The flow reports ``func`` only, so ``shift`` is compared only through sign-off's own runs (setup 0.107 ns at the top in both modes).
The typical corner is not timed in the flow.
