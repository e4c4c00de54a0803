{
  "top": "oeq",
  "files": [
    "rtl/ahb_slave.sv",
    "rtl/synchronizer.sv",
    "rtl/arm_receiver.sv",
    "rtl/decimator.sv",
    "rtl/mixer.sv",
    "rtl/sine_table.sv",
    "rtl/nco.sv",
    "rtl/band_extractor.sv",
    "rtl/capture_front.sv",
    "rtl/capture_writer.sv",
    "rtl/regfile_64x64.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_controller.sv",
    "rtl/coef_stream.sv",
    "rtl/core_control.sv",
    "rtl/fp_convert.sv",
    "rtl/fp_fma.sv",
    "rtl/gram_lane.sv",
    "rtl/gram_engine.sv",
    "rtl/memory_router.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/rsqrt_seed.sv",
    "rtl/solver.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/oeq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "smp_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oeq_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/sample_source.sv",
      "tb/coef_sink.sv",
      "tb/oeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=phases",
      "+test=bands",
      "+test=resets_core",
      "+test=resets_smp",
      "+test=resets_hclk",
      "+test=ahb",
      "+test=test_modes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oeq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/oeq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
