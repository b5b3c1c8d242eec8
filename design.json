{
  "top": "jpm_top",
  "files": [
    "rtl/jpm_clock_gate.sv",
    "rtl/jpm_clock_mux.sv",
    "rtl/jpm_sync.sv",
    "rtl/jpm_reset_sync.sv",
    "rtl/jpm_sram_1p.sv",
    "rtl/jpm_sram_2p.sv",
    "rtl/jpm_pred_adder.sv",
    "rtl/jpm_pred_csa.sv",
    "rtl/jpm_pred_multiply.sv",
    "rtl/jpm_pred_normalize.sv",
    "rtl/jpm_pred_pack.sv",
    "rtl/jpm_pred_datapath.sv",
    "rtl/jpm_predictor.sv",
    "rtl/jpm_lane_out.sv",
    "rtl/jpm_bank_bist.sv",
    "rtl/jpm_bank_ctrl.sv",
    "rtl/jpm_bank.sv",
    "rtl/jpm_clock_ctrl.sv",
    "rtl/jpm_ahb_regs.sv",
    "rtl/jpm_axis_ingest.sv",
    "rtl/jpm_cmd_cdc.sv",
    "rtl/jpm_scoreboard.sv",
    "rtl/jpm_drain.sv",
    "rtl/jpm_sweep_ctrl.sv",
    "rtl/jpm_mbist_ctrl.sv",
    "rtl/jpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "tb_release10/jpm_tb_ref.sv",
      "tb_release10/jpm_tb_if.sv",
      "tb_release10/jpm_tb_env.sv",
      "tb_release10/jpm_tb.sv"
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
      "+test=stalls",
      "+test=chase",
      "+test=buffers",
      "+test=overdue",
      "+test=flush"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jpm_ref.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "jpm_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jpm_top/config.mk",
    "sdc": [
      "constraints/jpm_top/func.sdc"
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
