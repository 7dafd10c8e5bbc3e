include = ["signoff/evsched_compact.limits.toml", "signoff/evsched.common.toml"]
design = "design.json"

# the constraint audit traces every port before and after each exception, which took over an hour
# on the first routed layout of about 146,000 cells
patience = 6

[files]
synth = "build/flow/synth/evsched.v"
def = "build/flow/results/asap7/evsched/compact/6_final.def"
gds = "build/flow/results/asap7/evsched/compact/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_compact.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_compact.sdc"]

[power]
mode = "func"
# A's bump sites (16 um pads on a 50 um grid for each rail, each fed at three points of the M9
# strap under it) on the derivative's straps; make feed-points FLOW_VARIANT=compact writes these
# two lines from its routed layout
sources.VDD = []
sources.VSS = []

# committed abstract and timing models, which make update-views renews from the built ones
[[rebuilt]]
committed = "views/compact/evsched.lef"
built = "build/views/compact/evsched.lef"

[[rebuilt]]
committed = "views/compact/evsched_SS.lib"
built = "build/views/compact/evsched_SS.lib"

[[rebuilt]]
committed = "views/compact/evsched_TT.lib"
built = "build/views/compact/evsched_TT.lib"

[[rebuilt]]
committed = "views/compact/evsched_FF.lib"
built = "build/views/compact/evsched_FF.lib"
