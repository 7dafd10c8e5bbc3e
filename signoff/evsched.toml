include = ["signoff/evsched.limits.toml", "signoff/evsched.common.toml"]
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
