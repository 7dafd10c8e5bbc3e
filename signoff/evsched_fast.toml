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
