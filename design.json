{
  "top": "delta_scheduler",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/vertex_store_ram.v",
    "rtl/chunk_pool_ram.v",
    "rtl/ingress_crossbar.v",
    "rtl/vertex_filter.v",
    "rtl/partial_chunk_array.v",
    "rtl/enqueue_unit.v",
    "rtl/chunk_manager.v",
    "rtl/bucket_select.v",
    "rtl/egress_port.v",
    "rtl/drain_unit.v",
    "rtl/apb_registers.v",
    "rtl/core_registers.v",
    "rtl/delta_scheduler.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "delta_scheduler_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "model/scheduler_model.sv",
      "tb/delta_scheduler_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed +group=filter",
      "+test=directed +group=window",
      "+test=directed +group=order",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pool_full",
      "+test=egress_hold",
      "+test=config",
      "+test=resets",
      "+test=reset_sweep",
      "+test=workload",
      "+test=throughput"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scheduler_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issued_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
