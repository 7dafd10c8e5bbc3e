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
sources.VDD = [["M9", 18.580, 20.080], ["M9", 18.580, 26.080], ["M9", 18.580, 32.080], ["M9", 18.580, 70.080], ["M9", 18.580, 76.080], ["M9", 18.580, 82.080], ["M9", 18.580, 120.080], ["M9", 18.580, 126.080], ["M9", 18.580, 132.080], ["M9", 68.580, 20.080], ["M9", 68.580, 26.080], ["M9", 68.580, 32.080], ["M9", 68.580, 70.080], ["M9", 68.580, 76.080], ["M9", 68.580, 82.080], ["M9", 68.580, 120.080], ["M9", 68.580, 126.080], ["M9", 68.580, 132.080], ["M9", 118.580, 20.080], ["M9", 118.580, 26.080], ["M9", 118.580, 32.080], ["M9", 118.580, 70.080], ["M9", 118.580, 76.080], ["M9", 118.580, 82.080], ["M9", 118.580, 120.080], ["M9", 118.580, 126.080], ["M9", 118.580, 132.080], ["M9", 168.580, 20.080], ["M9", 168.580, 26.080], ["M9", 168.580, 32.080], ["M9", 168.580, 70.080], ["M9", 168.580, 76.080], ["M9", 168.580, 82.080], ["M9", 168.580, 120.080], ["M9", 168.580, 126.080], ["M9", 168.580, 132.080], ["M9", 218.580, 20.080], ["M9", 218.580, 26.080], ["M9", 218.580, 32.080], ["M9", 218.580, 70.080], ["M9", 218.580, 76.080], ["M9", 218.580, 82.080], ["M9", 218.580, 120.080], ["M9", 218.580, 126.080], ["M9", 218.580, 132.080]]
sources.VSS = [["M9", 6.080, 45.080], ["M9", 6.080, 51.080], ["M9", 6.080, 57.080], ["M9", 6.080, 95.080], ["M9", 6.080, 101.080], ["M9", 6.080, 107.080], ["M9", 6.080, 145.080], ["M9", 6.080, 151.080], ["M9", 6.080, 157.080], ["M9", 56.080, 45.080], ["M9", 56.080, 51.080], ["M9", 56.080, 57.080], ["M9", 56.080, 95.080], ["M9", 56.080, 101.080], ["M9", 56.080, 107.080], ["M9", 56.080, 145.080], ["M9", 56.080, 151.080], ["M9", 56.080, 157.080], ["M9", 106.080, 45.080], ["M9", 106.080, 51.080], ["M9", 106.080, 57.080], ["M9", 106.080, 95.080], ["M9", 106.080, 101.080], ["M9", 106.080, 107.080], ["M9", 106.080, 145.080], ["M9", 106.080, 151.080], ["M9", 106.080, 157.080], ["M9", 156.080, 45.080], ["M9", 156.080, 51.080], ["M9", 156.080, 57.080], ["M9", 156.080, 95.080], ["M9", 156.080, 101.080], ["M9", 156.080, 107.080], ["M9", 156.080, 145.080], ["M9", 156.080, 151.080], ["M9", 156.080, 157.080], ["M9", 206.080, 45.080], ["M9", 206.080, 51.080], ["M9", 206.080, 57.080], ["M9", 206.080, 95.080], ["M9", 206.080, 101.080], ["M9", 206.080, 107.080], ["M9", 206.080, 145.080], ["M9", 206.080, 151.080], ["M9", 206.080, 157.080]]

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
