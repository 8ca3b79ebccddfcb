{
  "top": "tauranga_dre",
  "files": [
    "rtl/dre_ana_rx.sv",
    "rtl/dre_bg_store.sv",
    "rtl/dre_box_scale.sv",
    "rtl/dre_boxfilter.sv",
    "rtl/dre_clock_gate.sv",
    "rtl/dre_clock_gate_x8.sv",
    "rtl/dre_config.sv",
    "rtl/dre_curve.sv",
    "rtl/dre_equ_rx.sv",
    "rtl/dre_equalizer.sv",
    "rtl/dre_hist_bin.sv",
    "rtl/dre_hist_fold.sv",
    "rtl/dre_interp.sv",
    "rtl/dre_out_tx.sv",
    "rtl/dre_pyramid.sv",
    "rtl/dre_pyramid_level.sv",
    "rtl/dre_reset_sync.sv",
    "rtl/dre_sram_128x64.sv",
    "rtl/dre_sram_256x128.sv",
    "rtl/dre_sram_256x64.sv",
    "rtl/dre_sram_bin.sv",
    "rtl/dre_sram_clock_check.sv",
    "rtl/dre_window.sv",
    "rtl/tauranga_dre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tauranga_dre_tb",
    "files": [
      "tb/tauranga_dre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=bins",
      "+case=streams",
      "+case=stalls +ready=toggle",
      "+case=stalls +ready=random +seed=3",
      "+case=stalls +ready=hold",
      "+case=reset_ignored +reset=mid",
      "+case=errors",
      "+case=geometry",
      "+case=config",
      "+case=reset +reset=mid +ready=random +seed=7",
      "+case=errors +ready=random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dre_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_equ_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
