{
  "top": "csm_chain",
  "files": [
    "rtl/csm_pkg.sv",
    "rtl/csm_clock_gate.sv",
    "rtl/csm_sram_256x32.sv",
    "rtl/csm_agu.sv",
    "rtl/csm_bank_xbar.sv",
    "rtl/csm_multiplier.sv",
    "rtl/csm_twiddle_rom.sv",
    "rtl/csm_fft.sv",
    "rtl/csm_divider.sv",
    "rtl/csm_window.sv",
    "rtl/csm_ingest.sv",
    "rtl/csm_extend.sv",
    "rtl/csm_noise.sv",
    "rtl/csm_exchange.sv",
    "rtl/csm_egress.sv",
    "rtl/csm_chain_ctrl.sv",
    "rtl/csm_chain_mbist.sv",
    "rtl/csm_chain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csm_tb",
    "files": [
      "rtl/csm_sync.sv",
      "rtl/csm_lockup.sv",
      "rtl/csm_sram_256x256.sv",
      "rtl/csm_skid.sv",
      "rtl/csm_ingress.sv",
      "rtl/csm_profile_sum.sv",
      "rtl/csm_profile_average.sv",
      "rtl/csm_profile.sv",
      "rtl/csm_merge.sv",
      "rtl/csm_status.sv",
      "rtl/csm_ahb.sv",
      "rtl/csm_cdc.sv",
      "rtl/csm_tap.sv",
      "rtl/csm_mbist_ctrl.sv",
      "rtl/csm_reset.sv",
      "rtl/csm_top.sv",
      "tb/csm_tb_pkg.sv",
      "tb/csm_tb_source.sv",
      "tb/csm_tb_sink.sv",
      "tb/csm_tb_ahb.sv",
      "tb/csm_tb_tap.sv",
      "tb/csm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_chain0",
    "plusargs": [
      "+test=workload",
      "+test=fullscale",
      "+test=stalls",
      "+test=config +offset=48",
      "+test=config +offset=176",
      "+test=mask",
      "+test=mismatch",
      "+test=silent",
      "+test=bist",
      "+test=resets",
      "+test=ahb", "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csm_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csm_chain/config.mk",
    "sdc": [
      "constraints/csm_chain.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
