{
  "top": "prach",
  "files": [
    "rtl/prach_tables_pkg.sv",
    "rtl/prach_sync.sv",
    "rtl/prach_clock_gate.sv",
    "rtl/prach_sp_ram_256x128.sv",
    "rtl/prach_tp_ram_64x64.sv",
    "rtl/prach_rotator.sv",
    "rtl/prach_reference.sv",
    "rtl/prach_transform.sv",
    "rtl/prach_detector.sv",
    "rtl/prach_doppler.sv",
    "rtl/prach_ingest.sv",
    "rtl/prach_sequencer.sv",
    "rtl/prach_report.sv",
    "rtl/prach_config.sv",
    "rtl/prach_ring.sv",
    "rtl/prach.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "tb/prach_tb_stream_check.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_occasions",
      "+test=nodetect",
      "+test=backpressure +seed=1",
      "+test=ingest_error",
      "+test=ring +seed=1",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets_min +seed=1",
      "+test=resets_min +seed=2",
      "+test=fullscale",
      "+test=ranking"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
