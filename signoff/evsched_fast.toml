include = ["signoff/evsched_fast.limits.toml", "signoff/evsched.common.toml", "signoff/evsched.power.toml"]
design = "design.json"

# the constraint audit traces every port before and after each exception, which took over an hour
# on the first routed layout of about 146,000 cells
patience = 6

[files]
synth = "build/flow/synth_fast/evsched.v"
def = "build/flow/results/asap7/evsched/fast/6_final.def"
gds = "build/flow/results/asap7/evsched/fast/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_fast.sdc"]

# committed abstract and timing models, which make update-views renews from the built ones
[[rebuilt]]
committed = "views/fast/evsched.lef"
built = "build/views/fast/evsched.lef"

[[rebuilt]]
committed = "views/fast/evsched_SS.lib"
built = "build/views/fast/evsched_SS.lib"

[[rebuilt]]
committed = "views/fast/evsched_TT.lib"
built = "build/views/fast/evsched_TT.lib"

[[rebuilt]]
committed = "views/fast/evsched_FF.lib"
built = "build/views/fast/evsched_FF.lib"

# the workload runs at the grade's 1.0 ns clock; the bench's default is A's 1.111 ns
[power]
workload = "test=workload +period_ns=1.0"
