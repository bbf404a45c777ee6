{
  "top": "ecs",
  "files": [
    "rtl/ecs_balance_bank.sv",
    "rtl/ecs_balance_bank_events.sv",
    "rtl/ecs_balance_bank_sum.sv",
    "rtl/ecs_block_id.sv",
    "rtl/ecs_class_refill.sv",
    "rtl/ecs_clock_gate.sv",
    "rtl/ecs_config_regs.sv",
    "rtl/ecs_credit_out.sv",
    "rtl/ecs_ingest.sv",
    "rtl/ecs_rate_adapt.sv",
    "rtl/ecs_request_dispatch.sv",
    "rtl/ecs_request_lane.sv",
    "rtl/ecs_reset.sv",
    "rtl/ecs_shaper.sv",
    "rtl/ecs_shaper_port_bucket.sv",
    "rtl/ecs_shaper_port_pick.sv",
    "rtl/ecs_source_rr.sv",
    "rtl/ecs_source_rr_arbiter.sv",
    "rtl/ecs_source_rr_pending.sv",
    "rtl/ecs_source_rr_pick.sv",
    "rtl/ecs_sram_rf.sv",
    "rtl/ecs_sram_sp.sv",
    "rtl/ecs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ecs_tb",
    "files": [
      "model/ecs_model.sv",
      "tb/ecs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=uniform",
      "+test=stop_latency",
      "+test=config",
      "+test=reset",
      "+test=output_stall",
      "+test=banks +seed=2",
      "+test=order",
      "+test=shaping",
      "+test=random +seed=1",
      "+test=random +seed=2 +reset_cycles=4 +random_start +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ecs_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ecs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_credits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
