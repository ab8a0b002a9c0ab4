{
  "top": "sample_queue",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_32x46.sv",
    "rtl/ingest.sv",
    "rtl/bucket_match.sv",
    "rtl/queue_manager.sv",
    "rtl/drain_scheduler.sv",
    "rtl/reassembly.sv",
    "rtl/control_registers.sv",
    "rtl/sensor_interface.sv",
    "rtl/sample_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_axi",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "clk_sensor",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sensor_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sample_queue_tb",
    "files": [
      "tb/sq_bench_pkg.sv",
      "tb/sq_reference_pkg.sv",
      "tb/resolve_source_pkg.sv",
      "tb/resolve_model.sv",
      "tb/texture_unit_model.sv",
      "tb/tile_consumer_model.sv",
      "tb/spill_store_model.sv",
      "tb/axi_master_model.sv",
      "tb/sample_queue_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=buckets",
      "+test=spill",
      "+test=throttle",
      "+test=registers",
      "+test=weights",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_sensor",
      "+test=reset_min"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/sq_reference_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "thermal_droop_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}