{
  "top": "bse_lane",
  "files": [
    "rtl/bse_sram_1p1024x64.sv",
    "rtl/bse_sram_2p256x32.sv",
    "rtl/bse_clock_gate.sv",
    "rtl/bse_sync.sv",
    "rtl/bse_reset_mux.sv",
    "rtl/bse_sine_table.sv",
    "rtl/bse_lane_capture.sv",
    "rtl/bse_window_buffer.sv",
    "rtl/bse_addr_gen.sv",
    "rtl/bse_rotator.sv",
    "rtl/bse_bit_sum.sv",
    "rtl/bse_combiner.sv",
    "rtl/bse_peak.sv",
    "rtl/bse_result_station.sv",
    "rtl/bse_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.775,
      "target_ns": 9.775
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "bse_tb",
    "files": [
      "rtl/bse_reset_register.sv",
      "rtl/bse_reset_sync.sv",
      "rtl/bse_normalizer.sv",
      "rtl/bse_sum_in.sv",
      "rtl/bse_result_out.sv",
      "rtl/bse_ahb_regs.sv",
      "rtl/bse_cfg_sync.sv",
      "rtl/bse_top.sv",
      "tb/bse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=normal +seed=1",
      "+test=workload +seed=2",
      "+test=withheld +seed=3",
      "+test=idle +seed=12",
      "+test=beats +seed=4",
      "+test=config +seed=5",
      "+test=overrun +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_ahb +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=reset_held +seed=10"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/bse_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/bse_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell_bin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
