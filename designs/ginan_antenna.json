{
  "top": "ginan_antenna",
  "files": [
    "rtl/common/ginan_pkg.sv",
    "rtl/ihp/prd_clock_gate.sv",
    "rtl/ihp/prd_ram_sp_256x64.sv",
    "rtl/ihp/prd_ram_sp_64x64.sv",
    "rtl/ihp/prd_ram_2p_256x32.sv",
    "rtl/ginan_antenna.sv",
    "rtl/prd_subcarrier_buffer.sv",
    "rtl/prd_root_generator.sv",
    "rtl/prd_root_sine_table.sv",
    "rtl/prd_rotation.sv",
    "rtl/prd_taper_table.sv",
    "rtl/prd_ifft.sv",
    "rtl/prd_ifft_butterfly.sv",
    "rtl/prd_ifft_ram_delay.sv",
    "rtl/prd_ifft_shift_delay.sv",
    "rtl/prd_ifft_twiddle.sv",
    "rtl/prd_ifft_twiddle_table.sv",
    "rtl/prd_power_noise.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ginan_prd_tb",
    "files": [
      "rtl/common/prd_sync.sv",
      "rtl/common/prd_reset_sync.sv",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
      "rtl/ihp/prd_ram_sp_256x48.sv",
      "rtl/ginan_prd.sv",
      "rtl/prd_combine.sv",
      "rtl/prd_thresholds.sv",
      "rtl/prd_peak_finder.sv",
      "rtl/prd_sequential_test.sv",
      "rtl/prd_list_head.sv",
      "rtl/prd_scheduler.sv",
      "rtl/prd_register_file.sv",
      "rtl/prd_report_queue.sv",
      "rtl/prd_ring_node.sv",
      "tb/models/sg13g2_slgcp_1.v",
      "tb/ginan_prd_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_antenna0",
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=idle +start_faults",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=collisions",
      "+test=list_full",
      "+test=backpressure",
      "+test=single_repetition",
      "+test=two_occasions",
      "+test=predecessor",
      "+test=errors +end_window",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ginan_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ginan_antenna_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_root_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
