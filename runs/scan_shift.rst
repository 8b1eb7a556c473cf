Scan shift and reset simulations of the routed netlists
=======================================================

We simulated the routed netlists of both levels in four states with the kit's cell and SRAM models and the cells' timing off.
The first run took the routed netlists of commit d79f2c0 and found the top's partition chains unconnected; the second took those of commit 7d36ce8, after the fix, and passed.
The top runs with the partition's netlist inside its four instances.
``make check-scan`` and ``make check-reset`` run the checks, and ``make check-scan-bad`` and ``make check-reset-bad`` show them failing on a damaged copy of a netlist.

Scan shift
----------

``scripts/scan_chains.py`` traces every chain back from its scan output, through scan data inputs, buffers, inverters and the partition boundary, to the scan input of the same index.
It fails a chain that stops anywhere else or holds no flop, a flop clocked from the wrong port, and a scan flop on no chain, and it gives the lengths to the testbench.
The testbench holds ``scan_en``, ``test_mode`` and both resets at 1, leaves the functional inputs open and pulses each clock at 40 ns while the other stays low, so the ring chain is shifted on ``ring_clk`` alone.
Every chain gets its own pattern (a walking one over eight bytes, then a 32-bit LFSR) for twice its length plus 64 cycles.
From the cycle given by its length on, the scan output must repeat the pattern bit for bit, with no unknown value.

.. list-table:: Chains found in the netlists and lengths seen in the simulation
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Result
   * - Partition alone
     - ``scan_in[3:0]``
     - 1,350, 1,351, 1,351, 1,351
     - pass, each length as traced
   * - Top, own core chains
     - ``scan_in[18:16]``
     - 1,429, 1,431, 1,431
     - pass
   * - Top, ring chain
     - ``scan_in[19]``
     - 191 on ``ring_clk``
     - pass
   * - Top, partition chains
     - ``scan_in[15:0]``
     - 1,350, 1,351, 1,351, 1,351 through each partition
     - fail at commit d79f2c0 (no chain), pass at commit 7d36ce8

At commit d79f2c0 the trace found only 4,482 of the top's 26,094 scan flops on chains.
Each of ``scan_out[15:0]`` is driven by a buffer from a tie-low cell, while the partitions' ``scan_out`` pins drive nets that nothing reads.
The top's RTL leaves the partitions' scan outputs open and ties its own ``scan_out`` to 0, and the layout's scan step stitches only the chains of bits 16 to 19, so nothing joins the partition chains to the top's pins.
The report reads::

   FAULT chain 0: scan_out[0] traces back to sg13g2_tielo _32743__205/L_LO after 0 flops
   FAULT 21612 of 26094 scan flops are on no chain, such as u_antenna0.ant_data_q[0]$_DFF_P_
   ERROR: tb/scan/scan_shift_tb.sv:145: chain 0 has length 0
   ERROR: tb/scan/scan_shift_tb.sv:188: SCAN SHIFT FAIL: 16 of 20 chains

A copy of that routed top with the 16 output buffers re-driven from the partitions' scan outputs shifted all 20 chains, so the top's RTL was changed to drive ``scan_out[4k+3:4k]`` from partition k (commit fb062fd).
At commit 7d36ce8 all 26,094 scan flops of the top are on chains, the traced lengths match the layout log, and all 20 chains give their patterns back after exactly those lengths.

Reset from an unknown state
---------------------------

The top starts with every flop, latch and SRAM word unknown, and both resets are unknown for two ``ring_clk`` cycles with both clocks running at their functional rates.
Both resets are then held low for eight ``ring_clk`` cycles (400 ns), well above the specification's minimum of 13 ``clk`` cycles for ``rst_n`` and 1 ns for ``ring_rst_n``, and released, ``ring_rst_n`` first.
The inputs stay idle (no antenna data, ``rpt_ready`` high, no ring frame) for 512 core cycles, and every output is sampled at each falling edge of its own clock.

.. list-table:: Outputs after the release
   :header-rows: 1

   * - Output
     - Kind
     - Result
   * - ``rpt_valid``, ``ring_out_frame``, ``ring_out_data``
     - control, top
     - known in every sample
   * - ``head_valid``, ``bin_valid``, ``bin_first``, ``sts_input_error``, ``sts_repetition_ready`` of each partition
     - control, read through the hierarchy
     - known in every sample
   * - ``rpt_data``
     - data
     - known in every sample
   * - ``scan_out``
     - not specified in functional mode
     - unknown, reported only

The check passed.
The unknown ``scan_out`` bits come from the last flops of the top's own chains, which have no reset.

Bad inputs
----------

``make check-scan-bad`` ties the scan data input of the middle flop of the partition's chain 1 low in a copy of the netlist.
The trace stops at the tie after 676 flops and leaves 675 scan flops on no chain, and the simulation with the intact netlist's lengths fails::

   chain  1       clk  length  1351  measured    -1  701 of 1416 bits wrong from cycle 1358, 0 unknown
   ERROR: tb/scan/scan_shift_tb.sv:156: chain 1 never gives the pattern back

``make check-reset-bad`` ties the reset of the report queue's first occupancy flop, which drives ``rpt_valid``, high in a copy of the top.
``rpt_valid`` then stays unknown in all 512 samples and the check fails.
Both targets exit 0 only when the check failed for that reason.

Run times
---------

With two simulator threads, the partition's shift took about 3 s, the top's 4 s (shift and trace) and the reset run under 1 s.

Not checked
-----------

- Timing: the cells run without delays, so shift-mode setup and hold are left to static timing in the shift constraints.
  A race between clock leaves would show as a wrong length, not as a pass.
- Capture cycles and test patterns, and the partition's own reset behaviour outside the top.
- One reset order only, and no register access or traffic after the release.
