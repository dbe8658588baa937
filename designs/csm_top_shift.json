{
  "top": "csm_top",
  "files": [
    "rtl/csm_pkg.sv",
    "rtl/csm_sync.sv",
    "rtl/csm_clock_gate.sv",
    "rtl/csm_lockup.sv",
    "rtl/csm_sram_256x32.sv",
    "rtl/csm_sram_256x256.sv",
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
    "rtl/csm_chain.sv",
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
    "rtl/csm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csm_top_shift_tb",
    "files": [
      "tb/csm_top_shift_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csm_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x256",
    "csm_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csm_top/config.mk",
    "sdc": [
      "constraints/csm_top.sdc"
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
