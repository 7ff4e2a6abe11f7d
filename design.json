{
  "top": "ringstop",
  "files": [
    "rtl/ringstop_pkg.sv",
    "rtl/ringstop.sv",
    "rtl/ringstop_allocator.sv",
    "rtl/ringstop_clock_gate.sv",
    "rtl/ringstop_config.sv",
    "rtl/ringstop_credit_tracker.sv",
    "rtl/ringstop_inject_queue.sv",
    "rtl/ringstop_lane_buffer.sv",
    "rtl/ringstop_lane_input.sv",
    "rtl/ringstop_sram.sv",
    "rtl/ringstop_switch.sv"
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
    "sync": true
  },
  "bench": {
    "top": "ringstop_tb",
    "files": [
      "tb/ringstop_ref_pkg.sv",
      "tb/ringstop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=reset +seed=3",
      "+test=config +seed=4 +then_seed=10 +then_stop=11",
      "+test=starvation +seed=5 +then_seed=11 +then_stop=0",
      "+test=order +seed=6",
      "+test=random +seed=7 +stop=0 +then_seed=8 +then_stop=11",
      "+test=age +seed=45 +stop=9",
      "+test=hold +seed=13 +stop=8",
      "+test=full_room +seed=14 +stop=11 +then_test=bypass_credit +then_seed=15 +then_stop=3",
      "+test=slow_credit +seed=16",
      "+test=reserve_step +seed=17"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ringstop_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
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
