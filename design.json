{
  "top": "mousebird_pca",
  "files": [
    "rtl/pca_pkg.sv",
    "rtl/pca_sync.sv",
    "rtl/pca_reset_sync.sv",
    "rtl/pca_clock_gate.sv",
    "rtl/pca_config.sv",
    "rtl/pca_ingress.sv",
    "rtl/pca_ref_mixer.sv",
    "rtl/pca_cordic.sv",
    "rtl/pca_phase_tracker.sv",
    "rtl/pca_rotator.sv",
    "rtl/pca_align_delay.sv",
    "rtl/pca_resampler.sv",
    "rtl/pca_sram.sv",
    "rtl/pca_averager.sv",
    "rtl/pca_readout.sv",
    "rtl/pca_async_fifo.sv",
    "rtl/pca_passthrough.sv",
    "rtl/pca_clock_mux.sv",
    "rtl/pca_rate_control.sv",
    "rtl/mousebird_pca.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_lo",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "clk_sys",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sys_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pca_tb",
    "files": [
      "tb/pca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=clamp",
      "+test=shortframe",
      "+test=switch",
      "+test=corereset",
      "+test=sysreset",
      "+test=bothreset",
      "+test=backpressure",
      "+test=lowrate",
      "+test=passthrough",
      "+test=resetsweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pca_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
