{
  "top": "jpm_top",
  "files": [
    "rtl_125/jpm_clock_gate.sv",
    "rtl_125/jpm_clock_mux.sv",
    "rtl_125/jpm_sync.sv",
    "rtl_125/jpm_reset_sync.sv",
    "rtl_125/jpm_reset_release.sv",
    "rtl_125/jpm_sram_1p.sv",
    "rtl_125/jpm_sram_2p.sv",
    "rtl_125/jpm_pred_adder.sv",
    "rtl_125/jpm_pred_csa.sv",
    "rtl_125/jpm_pred_multiply.sv",
    "rtl_125/jpm_pred_normalize.sv",
    "rtl_125/jpm_pred_pack.sv",
    "rtl_125/jpm_pred_datapath.sv",
    "rtl_125/jpm_predictor.sv",
    "rtl_125/jpm_lane_out.sv",
    "rtl_125/jpm_bank_bist.sv",
    "rtl_125/jpm_bank_ctrl.sv",
    "rtl_125/jpm_bank.sv",
    "rtl_125/jpm_clock_ctrl.sv",
    "rtl_125/jpm_ahb_regs.sv",
    "rtl_125/jpm_axis_ingest.sv",
    "rtl_125/jpm_cmd_cdc.sv",
    "rtl_125/jpm_scoreboard.sv",
    "rtl_125/jpm_drain.sv",
    "rtl_125/jpm_sweep_ctrl.sv",
    "rtl_125/jpm_mbist_ctrl.sv",
    "rtl_125/jpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jpm_tb",
    "files": [
      "tb/jpm_tb_ref.sv",
      "tb/jpm_tb_if.sv",
      "tb/jpm_tb_env.sv",
      "tb/jpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/predict_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=framing",
      "+test=status",
      "+test=stalls +seed=3",
      "+test=chase",
      "+test=buffers",
      "+test=overdue",
      "+test=flush"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/rev3/model/jpm_ref.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "jpm_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jpm_top/config.mk",
    "sdc": [
      "constraints/jpm_top_125/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
