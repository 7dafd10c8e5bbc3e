{
  "top": "evsched",
  "files": [
    "build/c/rtl/evsched_pkg.sv",
    "build/c/rtl/clock_gate.sv",
    "build/c/rtl/sync2.sv",
    "build/c/rtl/reset_sync.sv",
    "build/c/rtl/reset_catch_sync.sv",
    "build/c/rtl/fanout_ram.sv",
    "build/c/rtl/bitmap_ram.sv",
    "build/c/rtl/intake.sv",
    "build/c/rtl/return_ports.sv",
    "build/c/rtl/walker_bank.sv",
    "build/c/rtl/walker.sv",
    "build/c/rtl/mark_queue.sv",
    "build/c/rtl/mark_merge.sv",
    "build/c/rtl/bitmap_bank.sv",
    "build/c/rtl/level_ctrl.sv",
    "build/c/rtl/ready_queues.sv",
    "build/c/rtl/issue_xbar.sv",
    "build/c/rtl/regport.sv",
    "build/c/rtl/evsched.sv"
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
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
