Flat timing across the hierarchy
================================

Sign-off times each level on its own, and the top sees the partition only through its timing views.
``make check-flat-timing`` times the whole design once, with the four partitions in place of their views.
It reads the top's routed netlist and the partition's routed netlist for ``u_antenna0`` to ``u_antenna3`` in sta, with the cells' and SRAMs' Liberty of one corner.
Each level gets its own SPEF, the partition's through ``read_spef -path`` for each instance.
A level's parasitics are sign-off's extraction of the corner where a sign-off report holds the checksum of that level's ``final.def``, and the flow's ``final.spef`` otherwise.
The constraints are the top's SDC of each mode, read after ``clock_tree_built`` is set, so the port budgets count from the mean clock arrival over every register of the flat design.
Each of the four sessions (two modes, slow and fast corner) fails on negative setup or hold slack, on a loaded driver without parasitics, on a warning of the SPEF reader, on an unconstrained endpoint, an unclocked register or a loop, and on an input without an input delay, unless it is held by case analysis or bounded by a path delay (``rst_n`` and ``ring_rst_n`` in the functional mode).
Recovery and removal are timed with setup and hold.
The checksum test and the SPEF warnings matter because the build folder changes under a run: a sign-off SPEF of an earlier partition round, read against a later netlist, left 34 node references unresolved on three nets.

The runs
--------

Two sets of routed databases were timed, each copied out of the build folder first.

- Run A: the partition of an ECO round for which a sign-off run had extracted parasitics, with the top routed against the same partition outline. The partition takes sign-off's parasitics and the top the flow's.
- Run B: both levels as the flow left them after the top's second ECO round, when commit 64c4800 was the head. No sign-off run had read these databases, so both levels take the flow's parasitics, which are nominal and the same at both corners.

.. list-table:: Flat design, slack in ns
   :header-rows: 1

   * - Mode, corner
     - Run
     - Setup WNS
     - Hold WNS
     - Into the partitions, setup / hold
     - Out of the partitions, setup / hold
     - Time (s)
   * - func, slow
     - A
     - 0.376
     - 0.275
     - 0.501 / 0.359
     - 3.739 / 0.745
     - 133
   * - func, slow
     - B
     - 0.426
     - 0.204
     - 0.583 / 0.344
     - 0.962 / 0.790
     - 167
   * - func, fast
     - A
     - 2.659
     - 0.091
     - 2.659 / 0.160
     - 5.742 / 0.222
     - 136
   * - func, fast
     - B
     - 2.567
     - 0.092
     - 2.567 / 0.148
     - 2.699 / 0.276
     - 127
   * - shift, slow
     - A
     - 0.627
     - 0.213
     - 23.077 / 0.359
     - 36.505 / 0.745
     - 139
   * - shift, slow
     - B
     - 0.732
     - 0.007
     - 24.448 / 0.344
     - 26.628 / 0.790
     - 127
   * - shift, fast
     - A
     - 4.526
     - 0.049
     - 27.032 / 0.160
     - 38.508 / 0.222
     - 135
   * - shift, fast
     - B
     - 4.576
     - **-0.007**
     - 27.518 / 0.148
     - 28.365 / 0.275
     - 152

TNS is 0 in every session but the failing one (-0.014 ns).
Run A passed, and run B failed on hold in the shift mode at the fast corner.
Each run took about 9 minutes on two threads.

Run B's failure is the removal check of ``rst_n`` at the core reset synchronizer, which in the shift mode is timed against the scan clock:

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_reset.u_sync.q$_DFF_PN0_
    Path Group: asynchronous
    Path Type: min
                                        -0.007   slack (VIOLATED)

The same path had 6.5 ps of slack at the top's sign-off on the partition views (Top routing against sign-off, What is open), 49 ps in run A, and -54 ps in run B's top on the partition views.
It has to be repaired in the top's ECO round with the shift mode's constraints, since the flow times only the functional mode.

The worst paths across the boundary are short, because every partition port is registered on both sides.
Into the partitions, the release of the core reset reaches the antenna input registers of the farthest partition with 0.5 ns of recovery slack at the slow corner in run A, a scan input in the functional mode (``scan_in[12]`` into ``u_antenna3``) sets the fast corner's setup WNS, and the top's antenna register into the partition's input register has the least hold (``ant_data[26]`` to ``u_antenna1/ant_data_q[6]``, 0.160 ns in run A).
Out of the partitions, run A's least setup slack is the status flag ``sts_repetition_ready`` into the scheduler's register, and run B's a noise port register into ``scan_out[15]`` through the chain's output.
The bin and noise port registers into the top's input registers have the least hold (0.222 ns in run A at the fast corner).
In the functional mode at the slow corner the setup WNS lies inside the top (``u_combine.noise_valid`` to ``u_thresholds.product_high[37]`` in run A).
Of the 268 drivers without parasitics, all drive no load (unused SRAM outputs).

The final databases
-------------------

``make check-flat-timing`` ran again on the routed levels of commit f32f702, after the top's ECO round had put a delay cell ahead of the core reset synchronizer's reset pins.
Both levels had a passing sign-off run on these very layouts, so both take sign-off's parasitics.
Every session passed, with no unannotated driver, in about 8 minutes on two threads.

.. list-table:: Final databases, slack in ns
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Into the partitions, setup / hold
     - Out of the partitions, setup / hold
   * - func, slow
     - 0.134
     - 0.200
     - 0.209 / 0.288
     - 0.849 / 0.922
   * - func, fast
     - 2.636
     - 0.098
     - 2.715 / 0.113
     - 2.834 / 0.288
   * - shift, slow
     - 0.170
     - 0.200
     - 22.901 / 0.288
     - 26.515 / 0.922
   * - shift, fast
     - 4.719
     - 0.094
     - 27.022 / 0.113
     - 28.501 / 0.288

The flat setup WNS equals the top's own at sign-off (0.134 ns, inside the top), and flat hold is within 4 ps of the levels' own figures.

Each level alone
----------------

``make flat-timing-levels`` runs the same script on the partition alone, with its own constraints, and on the top alone, with the routed partition's timing views in place of its netlist.
These runs judge nothing and are for comparison.

.. list-table:: Run A, setup / hold WNS in ns
   :header-rows: 1

   * - Mode, corner
     - Flat design
     - Partition alone
     - Partition at sign-off
     - Top on partition views
   * - func, slow
     - 0.376 / 0.275
     - 0.541 / 0.241
     - 0.541 / 0.241
     - 0.376 / 0.321
   * - func, fast
     - 2.659 / 0.091
     - 3.219 / 0.098
     - 3.219 / 0.098
     - 2.713 / 0.091
   * - shift, slow
     - 0.627 / 0.213
     - 21.622 / 0.241
     - 21.622 / 0.241
     - 0.627 / 0.126
   * - shift, fast
     - 4.526 / 0.049
     - 23.485 / 0.098
     - 23.485 / 0.098
     - 4.526 / 0.005

The partition alone reproduces sign-off's own figures to the picosecond, so the script reads the parasitics and constraints as sign-off does.
The partition's worst hold alone is a scan input port with a minimum input delay of 0, which the flat design replaces by the top's real paths.
The reset removal path at the top differs between the flat design and the top alone, because the flat mean clock arrival, which the port budgets count from, includes the partitions' registers.
In run B the top alone failed hold on the same path at both corners of the shift mode (-27 ps slow, -54 ps fast).

Choice of timer
---------------

A first trial used openroad, whose ``read_spef -path`` needs ``link_design -hier``, a mode that the tool marks as in development.
On the same inputs (the flow's parasitics at both levels, the databases of run A) it gave the same setup WNS of 0.376 ns, but a hold WNS of 0.115 ns against sta's 0.271 ns, and it left 608 drivers unannotated and 223 partly annotated, where sta found 268 unannotated drivers that all have no load.
It also took longer (2 minutes 43 seconds against 1 minute 56 seconds), so the check runs in sta.

Bad inputs
----------

``make check-flat-timing-bad`` passes only when the check fails on two bad inputs.
With the core clock at half its period (3.6169 ns) the functional session at the slow corner failed:

::

    ginan_prd func slow: setup WNS -3.241 TNS -19462.862, hold WNS 0.275 TNS 0.000 (ns), ...
    FAIL: setup slack -3.240745541427474

With the partition's SPEF missing it stopped before timing with ``flat_timing: .../missing.spef is missing``.

What was not checked
--------------------

The top's wires were timed on the flow's nominal extraction in both runs, and run B's partition too, so the check must be repeated on databases that sign-off has extracted.
Slew, capacitance, fanout, pulse width and clock checks were not run flat, since sign-off covers them at each level.
The typical corner was not timed.
