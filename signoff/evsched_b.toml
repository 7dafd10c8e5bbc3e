include = ["signoff/evsched.limits.toml", "signoff/evsched.common.toml", "signoff/evsched.power.toml"]
design = "design.json"

# the constraint audit traces every port before and after each exception, which took over an hour
# on the first routed layout of about 146,000 cells
patience = 6

[files]
synth = "build/flow/synth/evsched.v"
def = "build/flow/results/asap7/evsched/b/6_final.def"
gds = "build/flow/results/asap7/evsched/b/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

# the ECO may add, resize and move cells, and leaves the rest of the A layout as it was
[frozen]
start = "build/flow/results/asap7/evsched/base/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the B stepping is an ECO on the routed A database, with its clock tree, macros, pins and function frozen"

# at most 3% of the 96,519 placed A instances without taps and fill
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 2895

# committed abstract and timing models, which make update-views renews from the built ones
[[rebuilt]]
committed = "views/B/evsched.lef"
built = "build/views/B/evsched.lef"

[[rebuilt]]
committed = "views/B/evsched_SS.lib"
built = "build/views/B/evsched_SS.lib"

[[rebuilt]]
committed = "views/B/evsched_TT.lib"
built = "build/views/B/evsched_TT.lib"

[[rebuilt]]
committed = "views/B/evsched_FF.lib"
built = "build/views/B/evsched_FF.lib"
