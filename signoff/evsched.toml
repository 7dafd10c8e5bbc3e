include = ["signoff/evsched.limits.toml", "signoff/evsched.common.toml", "signoff/evsched.power.toml"]
design = "design.json"

# the constraint audit traces every port before and after each exception, which took over an hour
# on the first routed layout of about 146,000 cells
patience = 6

[files]
synth = "build/flow/synth/evsched.v"
def = "build/flow/results/asap7/evsched/base/6_final.def"
gds = "build/flow/results/asap7/evsched/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# committed abstract and timing models, which make update-views renews from the built ones
[[rebuilt]]
committed = "views/A/evsched.lef"
built = "build/views/A/evsched.lef"

[[rebuilt]]
committed = "views/A/evsched_SS.lib"
built = "build/views/A/evsched_SS.lib"

[[rebuilt]]
committed = "views/A/evsched_TT.lib"
built = "build/views/A/evsched_TT.lib"

[[rebuilt]]
committed = "views/A/evsched_FF.lib"
built = "build/views/A/evsched_FF.lib"
