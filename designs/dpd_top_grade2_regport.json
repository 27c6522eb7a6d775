{
  "top": "dpd_top",
  "files": [
    "build/grade2/dpd_top_port/src/rtl/dpd_clock_gate.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_mbist.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_sram_64x256.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_sram_256x128.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_lane.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_coef_bank.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_capture.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_channel_regs.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_channel.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_sync2.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_sram_256x64.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_sram_128x64.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_reset_ctrl.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_reg_port.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_reg_engine.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_top_regs.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_fb_capture.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_corr_lane.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_correlator.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_results.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_bist_seq.sv",
    "build/grade2/dpd_top_port/src/rtl/dpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.6781,
      "target_ns": 0.6781
    },
    {
      "port": "cfg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "build/grade2/dpd_top_port/src/model/dpd_model_pkg.sv",
      "build/grade2/dpd_top_port/src/tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=coefficients",
      "+test=corr_align",
      "+test=corr_access",
      "+test=bist",
      "+test=bist_fault +fakeram7_64x256_fault=63:255:0 +fakeram_256x128_fault=0:127:0 +fakeram_256x64_fault=128:0:0 +fakeram7_128x64_fault=77:40:0",
      "+test=reset_dsp",
      "+test=reset_commit",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=contention"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade2/dpd_top_port/src/model/dpd_model_pkg.sv",
  "macros": [
    "dpd_channel",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade2/dpd_top/config.mk",
    "sdc": [
      "constraints/dpd_top.grade2.func.sdc"
    ]
  },
  "goal": {
    "figure": "ir_drop_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
