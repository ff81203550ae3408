{
  "top": "prach",
  "files": [
    "build/eco/threshold_min/rtl/prach_tables_pkg.sv",
    "build/eco/threshold_min/rtl/prach_sync.sv",
    "build/eco/threshold_min/rtl/prach_clock_gate.sv",
    "build/eco/threshold_min/rtl/prach_sp_ram_256x128.sv",
    "build/eco/threshold_min/rtl/prach_tp_ram_64x64.sv",
    "build/eco/threshold_min/rtl/prach_rotator.sv",
    "build/eco/threshold_min/rtl/prach_reference.sv",
    "build/eco/threshold_min/rtl/prach_transform.sv",
    "build/eco/threshold_min/rtl/prach_detector.sv",
    "build/eco/threshold_min/rtl/prach_doppler.sv",
    "build/eco/threshold_min/rtl/prach_ingest.sv",
    "build/eco/threshold_min/rtl/prach_sequencer.sv",
    "build/eco/threshold_min/rtl/prach_report.sv",
    "build/eco/threshold_min/rtl/prach_config.sv",
    "build/eco/threshold_min/rtl/prach_ring.sv",
    "build/eco/threshold_min/rtl/prach.sv"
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
      "build/eco/threshold_min/tb/prach_tb_stream_check.sv",
      "build/eco/threshold_min/tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/threshold_min/tests/cases"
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
