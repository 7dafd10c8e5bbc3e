{
  "top": "evsched",
  "files": [
    "build/d/rtl/evsched_pkg.sv",
    "build/d/rtl/clock_gate.sv",
    "build/d/rtl/sync2.sv",
    "build/d/rtl/reset_sync.sv",
    "build/d/rtl/reset_catch_sync.sv",
    "build/d/rtl/fanout_ram.sv",
    "build/d/rtl/bitmap_ram.sv",
    "build/d/rtl/intake.sv",
    "build/d/rtl/return_ports.sv",
    "build/d/rtl/walker_bank.sv",
    "build/d/rtl/walker.sv",
    "build/d/rtl/mark_queue.sv",
    "build/d/rtl/mark_merge.sv",
    "build/d/rtl/bitmap_bank.sv",
    "build/d/rtl/level_ctrl.sv",
    "build/d/rtl/ready_queues.sv",
    "build/d/rtl/issue_xbar.sv",
    "build/d/rtl/regport.sv",
    "build/d/rtl/evsched.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "evsched_tb",
    "files": [
      "models/fakeram_256x128.sv",
      "models/fakeregfile_128x64.sv",
      "tb/cells/ICGx2_ASAP7_75t_R.sv",
      "tb/ref_model.sv",
      "build/c/tb/evsched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +small_levels",
      "+test=backpressure +seed=4",
      "+test=core_reset +seed=5",
      "+test=reg_reset +seed=6",
      "+test=registers",
      "+test=step_edges",
      "+test=reg_reset +seed=7 +test_mode",
      "+test=core_reset +seed=8 +test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/d.mk", "sdc": ["constraints/func_d.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
