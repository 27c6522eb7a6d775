{
  "top": "dpd_channel",
  "files": [
    "build/mb/src/rtl/dpd_clock_gate.sv",
    "build/mb/src/rtl/dpd_mbist.sv",
    "build/mb/src/rtl/dpd_sram_256x256.sv",
    "build/mb/src/rtl/dpd_sram_256x128.sv",
    "build/mb/src/rtl/dpd_lane.sv",
    "build/mb/src/rtl/dpd_coef_bank.sv",
    "build/mb/src/rtl/dpd_capture.sv",
    "build/mb/src/rtl/dpd_channel_regs.sv",
    "build/mb/src/rtl/dpd_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpd_tb",
    "files": [
      "build/mb/src/rtl/dpd_sync2.sv",
      "build/mb/src/rtl/dpd_sram_256x64.sv",
      "build/mb/src/rtl/dpd_sram_128x64.sv",
      "build/mb/src/rtl/dpd_reset_ctrl.sv",
      "build/mb/src/rtl/dpd_reg_port.sv",
      "build/mb/src/rtl/dpd_reg_engine.sv",
      "build/mb/src/rtl/dpd_top_regs.sv",
      "build/mb/src/rtl/dpd_fb_capture.sv",
      "build/mb/src/rtl/dpd_corr_lane.sv",
      "build/mb/src/rtl/dpd_correlator.sv",
      "build/mb/src/rtl/dpd_results.sv",
      "build/mb/src/rtl/dpd_bist_seq.sv",
      "build/mb/src/rtl/dpd_top.sv",
      "build/mb/src/model/dpd_model_pkg.sv",
      "build/mb/src/tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=coefficients",
      "+test=corr_align",
      "+test=corr_access",
      "+test=bist",
      "+test=bist_fault +fakeram7_256x256_fault=255:255:0 +fakeram_256x128_fault=0:127:0 +fakeram_256x64_fault=128:0:0 +fakeram7_128x64_fault=77:40:0",
      "+test=reset_dsp",
      "+test=reset_commit",
      "+test=reset_cfg",
      "+test=contention",
      "+test=dac_format"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/mb/src/model/dpd_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mb/dpd_channel/config.mk",
    "sdc": [
      "constraints/dpd_channel.mb.func.sdc"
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
