Ginan-PRD wrapper mapping
=========================

The RTL reaches kit cells only through seven wrappers: four memories, the clock gate and two synchronizers.
Each memory and the clock gate has one file per kit with the same module name and ports, in ``rtl/ihp/`` and ``rtl/sky130/``, and the build reads the folder of its kit.
The synchronizers are plain RTL in ``rtl/common/`` and become ordinary flops of either kit.
Everything else is common RTL, so the two builds differ only in these files, the constraints and the build settings below.

Instances
---------

.. list-table:: Wrapper instances in the RTL hierarchy
   :header-rows: 1

   * - Wrapper
     - Instances
     - Per partition
     - Top's own
     - Whole design
   * - ``prd_ram_sp_256x64``
     - ``u_subcarrier_buffer.u_subcarrier_ram``
     - 1
     - 0
     - 4
   * - ``prd_ram_sp_64x64``
     - ``u_ifft.u_ram_delay.u_delay128_ram``, ``u_ifft.u_ram_delay.u_delay64_ram``
     - 2
     - 0
     - 8
   * - ``prd_ram_2p_256x32``
     - ``u_power_noise.u_reorder_ram``
     - 1
     - 0
     - 4
   * - ``prd_ram_sp_256x48``
     - ``u_sequential_test.u_list0_ram``, ``u_sequential_test.u_list1_ram``
     - 0
     - 2
     - 2
   * - ``prd_clock_gate``
     - ``u_root_gate``, ``u_capture_gate``, ``u_read_gate``, ``u_generator_gate``, ``u_rotation_gate`` and ``u_transform_gate`` in each partition, ``u_datapath_gate``, ``u_peak_gate``, ``u_report_queue.u_clock_gate``, ``u_register_file.u_config_gate``, ``u_scheduler.u_copy_gate`` and ``u_scheduler.u_counter_gate`` in the top
     - 6
     - 6
     - 30
   * - ``prd_reset_sync``
     - ``u_core_reset`` (``clk``), ``u_ring_reset`` (``ring_clk``)
     - 0
     - 2
     - 2
   * - ``prd_sync``
     - ``u_ring_node.u_ready_sync``, ``u_ring_node.u_acknowledge_sync`` (``ring_clk``), ``u_ring_node.u_request_sync`` (``clk``), and one ``u_sync`` in each ``prd_reset_sync``
     - 0
     - 5
     - 5

Kit cells and macros
--------------------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - IHP SG13G2
     - sky130
   * - ``prd_ram_sp_256x64``
     - one ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8`` side by side (``u_macro_low`` bits 31:0, ``u_macro_high`` bits 63:32)
   * - ``prd_ram_sp_64x64``
     - one ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8`` side by side, of which words 0 to 63 are used
   * - ``prd_ram_2p_256x32``
     - one ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - one ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``prd_ram_sp_256x48``
     - one ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - two ``sky130_sram_1kbyte_1rw1r_32x256_8``, the second holding bits 47:32 in its low half
   * - ``prd_clock_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - ``prd_sync``
     - two ``sg13g2_dfrbpq_1``, swapped for ``sg13g2_sdfrbpq_1`` by the scan step
     - two ``sky130_fd_sc_hd__dfrtp_1``, or ``dfstp_1`` for a reset value of 1
   * - ``prd_reset_sync``
     - one ``prd_sync`` and a test-mode multiplexer
     - the same

The IHP build has 18 SRAM macros, four in each partition and two in the top.
The sky130 build has 32, seven in each partition and four in the top.
Synthesis infers further clock gates below the wrappers' on either kit, from the same cell as the wrapper.

Both clock-gate cells are latch-based positive-edge gates with a test enable ahead of the latch.
``clk`` goes to ``CLK``, ``enable`` to ``GATE``, ``test_enable`` to ``SCE`` and ``GCLK`` is ``gated_clk``.
Every instance ties ``test_enable`` to ``test_mode``. Synthesis ties the inferred gates' test enable low, and on IHP the scan step connects it to ``test_mode`` as well.

The IHP library's only flop with an asynchronous set is a scan flop, which synthesis leaves to the scan step, so the request synchronizer, which resets to 1, is built from reset flops that hold the complement, with the inversion taken into the logic on either side.
The sky130 build uses set flops there.

Pin connections
---------------

.. list-table:: IHP single-port macros (``prd_ram_sp_*``)
   :header-rows: 1

   * - Macro pin
     - Driven by
   * - ``A_CLK``
     - ``clk``
   * - ``A_MEN``
     - ``enable``
   * - ``A_WEN``
     - ``enable & write_enable``
   * - ``A_REN``
     - ``enable & ~write_enable``
   * - ``A_ADDR``, ``A_DIN``
     - ``address``, ``write_data``
   * - ``A_DOUT``
     - the wrapper's read register
   * - ``A_DLY``
     - 1
   * - ``A_BM``
     - all ones
   * - ``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0

.. list-table:: IHP two-port macro (``prd_ram_2p_256x32``)
   :header-rows: 1

   * - Macro pin (``A_`` or ``B_`` before the name)
     - Port A (write only)
     - Port B (read only)
   * - ``CLK``
     - ``clk``
     - ``clk``
   * - ``MEN``
     - ``write_enable``
     - ``read_enable``
   * - ``WEN``
     - ``write_enable``
     - 0
   * - ``REN``
     - 0
     - ``read_enable``
   * - ``ADDR``
     - ``write_address``
     - ``read_address``
   * - ``DIN``
     - ``write_data``
     - 0
   * - ``DOUT``
     - open
     - the wrapper's read register
   * - ``DLY``
     - 1
     - 1
   * - ``BM``
     - all ones
     - all ones
   * - ``BIST_*``
     - 0
     - 0

The constant pins are driven from tie cells placed beside each macro.
The supply pins ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``, in the grid script of each level.

.. list-table:: sky130 macros (``sky130_sram_1kbyte_1rw1r_32x256_8``)
   :header-rows: 1

   * - Macro pin
     - ``prd_ram_sp_*``
     - ``prd_ram_2p_256x32``
   * - ``clk0``, ``clk1``
     - ``clk``
     - ``clk``
   * - ``csb0``
     - ``~enable``
     - ``~write_enable``
   * - ``web0``
     - ``~write_enable``
     - 0 (port 0 only writes)
   * - ``wmask0``
     - ``4'hf``, and ``4'h3`` in the high macro of ``prd_ram_sp_256x48``
     - ``4'hf``
   * - ``addr0``
     - ``address`` (``{2'b00, address}`` in ``prd_ram_sp_64x64``)
     - ``write_address``
   * - ``din0``
     - a 32-bit slice of ``write_data`` (``{16'h0000, write_data[47:32]}`` in the high macro of ``prd_ram_sp_256x48``)
     - ``write_data``
   * - ``dout0``
     - the wrapper's read register
     - open
   * - ``csb1``
     - 1 (port 1 unused)
     - ``~read_enable``
   * - ``addr1``
     - 0
     - ``read_address``
   * - ``dout1``
     - open
     - the wrapper's read register

The sky130 reference is only synthesized, so its macros' supply pins are left out of the netlist.

Read latency
------------

Every memory wrapper has a read register after the macro.
The register loads the macro's output on the rising edge that follows the read, and only when a registered copy of the read enable (``read_pending``) says that a read took place, so ``read_data`` holds its value until the next read.

.. list-table:: A read on each kit, with address and enable set up before rising edge n
   :header-rows: 1

   * - Event
     - IHP SG13G2
     - sky130
   * - Edge n
     - The macro samples address and enables and starts the read. ``read_pending`` is set.
     - The same
   * - Between edges n and n + 1
     - ``DOUT`` is valid 5.2 to 5.4 ns after edge n at the slow corner (the kit's Liberty, SRAM clock to output), inside the 7.2338 ns period
     - ``dout`` is valid 0.34 to 0.48 ns after the falling edge (the kit's typical Liberty), that is about 5.8 to 5.9 ns after edge n at 92.16 MHz
   * - Edge n + 1
     - ``read_data`` loads the word
     - The same
   * - Edge n + 2
     - The first register behind the wrapper takes the word
     - The same

Both kits therefore give the word in ``read_data`` after edge n + 1, two cycles after the address was presented, because the wrapper counts edges and not the macro's output time.
The cycle latency stays the same as long as the macro's output arrives before edge n + 1 with the register's setup time to spare.
On IHP that leaves under 2 ns at the slow corner, which is why the read register is placed beside the macro's pins.
On sky130 it leaves about half the 10.85 ns period, but the SRAM has only a typical view, so that margin is an estimate.

Writes take effect at edge n on IHP and at the falling edge after it on sky130, so a read issued at edge n + 1 returns the new word on both kits.
The two-port wrapper is never asked to read and write one word in the same cycle (the reorder RAM's address map and its RTL assertion), because neither macro defines the result.
The sky130 comparison run shows the consequence: the sky130 netlist and the routed IHP netlist give the same report stream, cycle for cycle, on a four-repetition occasion.

Constraints and build settings
------------------------------

The IHP build is laid out and signed off at 138.24 MHz in two modes, and the sky130 reference is only synthesized, at the predecessor's 92.16 MHz, in the functional mode.

.. list-table::
   :header-rows: 1

   * - Setting
     - IHP SG13G2
     - sky130
   * - Constraints
     - ``ginan_antenna_func``, ``ginan_antenna_shift``, ``ginan_prd_func``, ``ginan_prd_shift``
     - ``ginan_prd_sky130`` only
   * - ``clk``
     - 7.2338 ns, and 40 ns in shift mode
     - 10.85 ns
   * - ``ring_clk``, uncertainty, derates
     - 50 ns, 0.22 ns setup and 0.05 ns hold, 5% early and late on cells and nets
     - The same, plus 10% on the SRAM, which has only a typical view
   * - Port budgets
     - 3.3, 2.9 and 25 ns, counted from the mean clock arrival at the registers behind the clock tree
     - The same numbers, counted from the ideal clock
   * - Scan ports in the functional mode
     - 2.9 ns on ``clk`` (25 ns on ``ring_clk`` for bit 19), with a 0 ns minimum
     - 2.9 ns on ``clk`` for every bit, maximum only
   * - Resets and the clock crossing
     - At most one core period (7.2338 ns), and 25 ns for ``ring_rst_n``, no hold
     - The same with a core period of 10.85 ns
   * - Port driver and load
     - ``sg13g2_buf_4``, 20 fF
     - ``sky130_fd_sc_hd__buf_4``, 20 fF
   * - Libraries
     - ``sg13g2_stdcell`` at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, with the SRAMs' ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m55C`` views
     - ``sky130_fd_sc_hd`` at ``ss_100C_1v60``, with the SRAM's ``TT_1p8V_25C`` view
   * - Levels
     - Partition hardened alone, and the top built with it as a black box
     - One flat netlist
   * - Cells kept out of synthesis
     - Scan flops (swapped in after the floorplan), delay cells (placed by hold repair), the gate without test enable (``sg13g2_lgcp_1``), ``sg13g2_sighold``
     - Scan flops, delay cells, clock gates without test enable, low-power, probe and spare cells
   * - Tie cells
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - ``sky130_fd_sc_hd__conb_1``
   * - Layout
     - Every stage in ``flow/``: SRAM halos of 10 um, grid straps over the SRAMs' Metal4 supply pins, hold repaired to 0.1 ns because the SRAM data inputs need about 1 ns of hold at the slow corner, and the layout's repairs kept from placing new clock gates
     - None: no scan, clock tree or layout
   * - Checks
     - Sign-off of both levels, and the project's own checks
     - No unmapped cell (``make check-mapping``) and the report-stream comparison with the routed IHP netlist (``make check-sky130``)

The synthesis settings of both kits are described with the tools in ``tools/``.
