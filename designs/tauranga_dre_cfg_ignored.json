{
  "top": "tauranga_dre",
  "files": [
    "build/cfg_ignored/src/rtl/dre_ana_rx.sv",
    "build/cfg_ignored/src/rtl/dre_bg_store.sv",
    "build/cfg_ignored/src/rtl/dre_box_scale.sv",
    "build/cfg_ignored/src/rtl/dre_boxfilter.sv",
    "build/cfg_ignored/src/rtl/dre_clock_gate.sv",
    "build/cfg_ignored/src/rtl/dre_config.sv",
    "build/cfg_ignored/src/rtl/dre_curve.sv",
    "build/cfg_ignored/src/rtl/dre_equ_rx.sv",
    "build/cfg_ignored/src/rtl/dre_equalizer.sv",
    "build/cfg_ignored/src/rtl/dre_hist_bin.sv",
    "build/cfg_ignored/src/rtl/dre_hist_fold.sv",
    "build/cfg_ignored/src/rtl/dre_interp.sv",
    "build/cfg_ignored/src/rtl/dre_out_tx.sv",
    "build/cfg_ignored/src/rtl/dre_pyramid.sv",
    "build/cfg_ignored/src/rtl/dre_pyramid_level.sv",
    "build/cfg_ignored/src/rtl/dre_reset_sync.sv",
    "build/cfg_ignored/src/rtl/dre_sram_128x64.sv",
    "build/cfg_ignored/src/rtl/dre_sram_256x128.sv",
    "build/cfg_ignored/src/rtl/dre_sram_256x64.sv",
    "build/cfg_ignored/src/rtl/dre_sram_bin.sv",
    "build/cfg_ignored/src/rtl/dre_window.sv",
    "build/cfg_ignored/src/rtl/tauranga_dre.sv"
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
      "build/cfg_ignored/src/tb/tauranga_dre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cfg_ignored/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +case_dir=build/cfg_ignored/src/tests/cases",
      "+case=bins +case_dir=build/cfg_ignored/src/tests/cases",
      "+case=streams +case_dir=build/cfg_ignored/src/tests/cases",
      "+case=stalls +ready=toggle +case_dir=build/cfg_ignored/src/tests/cases",
      "+case=stalls +ready=random +seed=3 +case_dir=build/cfg_ignored/src/tests/cases",
      "+case=stalls +ready=hold +case_dir=build/cfg_ignored/src/tests/cases",
      "+case=ignored +reset=mid +case_dir=build/cfg_ignored/src/tests/cases",
      "+case=errors +case_dir=build/cfg_ignored/src/tests/cases",
      "+case=geometry +case_dir=build/cfg_ignored/src/tests/cases",
      "+case=config +case_dir=build/cfg_ignored/src/tests/cases",
      "+case=reset +reset=mid +ready=random +seed=7 +case_dir=build/cfg_ignored/src/tests/cases",
      "+case=errors +ready=random +seed=5 +case_dir=build/cfg_ignored/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/cfg_ignored/src/model/dre_model.py",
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
