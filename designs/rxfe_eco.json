{
  "top": "rxfe",
  "files": [
    "rtl/rxfe_pkg.sv",
    "rtl/rxfe_clock_gate.sv",
    "rtl/rxfe_sync.sv",
    "rtl/rxfe_reset_sync.sv",
    "rtl/rxfe_snap_ram.sv",
    "rtl/rxfe_preset_ram.sv",
    "rtl/trib_dot_product.sv",
    "rtl/trib_fir.sv",
    "rtl/trib_dc.sv",
    "rtl/trib_agc.sv",
    "rtl/trib_capture.sv",
    "rtl/trib_lms.sv",
    "rtl/trib_regs.sv",
    "rtl/rxfe_trib.sv",
    "rtl/rxfe_hist_ram.sv",
    "rtl/rxfe_gs.sv",
    "rtl/rxfe_stats.sv",
    "rtl/rxfe_isqrt_div.sv",
    "rtl/rxfe_hist.sv",
    "rtl/rxfe_apb.sv",
    "rtl/rxfe_bridge.sv",
    "build/eco/src/rtl/rxfe_regs.sv",
    "build/eco/src/rtl/rxfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfe_tb",
    "files": [
      "rtl/macro/fakeram7_256x32.sv",
      "rtl/macro/fakeram7_64x28.sv",
      "rtl/macro/fakeram_256x64.sv",
      "build/eco/src/tb/rxfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=lms_level",
      "+test=dc_offset",
      "+test=dispersed",
      "+test=memories",
      "+test=rst_core",
      "+test=rst_apb",
      "+test=framing",
      "+test=history",
      "+test=bus",
      "+test=history_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxfe_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeram_256x64",
    "rxfe_trib"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxfe/config.mk",
    "sdc": [
      "flow/rxfe/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
