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
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csm_chain_shift_tb",
    "files": [
      "tb/csm_chain_shift_tb.sv"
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
