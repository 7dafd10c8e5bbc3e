{
  "top": "evsched",
  "files": [
    "rtl/evsched_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync2.sv",
    "rtl/reset_sync.sv",
    "rtl/fanout_ram.sv",
    "rtl/bitmap_ram.sv",
    "rtl/intake.sv",
    "rtl/return_ports.sv",
    "rtl/walker_bank.sv",
    "rtl/walker.sv",
    "rtl/mark_queue.sv",
    "rtl/mark_merge.sv",
    "rtl/bitmap_bank.sv",
    "rtl/level_ctrl.sv",
    "rtl/ready_queues.sv",
    "rtl/issue_xbar.sv",
    "rtl/regport.sv",
    "rtl/evsched.sv"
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
      "tb/evsched_tb.sv"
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
