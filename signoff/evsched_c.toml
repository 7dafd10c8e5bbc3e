include = ["signoff/evsched.limits.toml", "signoff/evsched.power.toml"]
design = "eco/design_c.json"

# the constraint audit traces every port before and after each exception, which took over an hour
# on the first routed layout of about 146,000 cells
patience = 6

[files]
synth = "build/flow/synth_c/evsched.v"
def = "build/flow/results/asap7/evsched/c/6_final.def"
gds = "build/flow/results/asap7/evsched/c/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

# The shared macros, ports and scan entries stand here rather than by including the common file of A
# and B, because the first crossing entry that matches takes a crossing, and included entries come
# first, so the shared reset entry would take C's reset pins.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# scan ports in functional mode, where the chains are still timed: the register port chain
# at the register port budget, the core chains at a share of the core cycle
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and the chains stitched after global placement"

# test modes first: shift bypasses the reset synchronizers and feeds every flop from its chain
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode routes the resets around their synchronizers in shift"

# The caught core reset also opens the always-on gate, so the first stage of the core synchronizer
# feeds the gate enable beside its second stage. The enable is already high in operation, and a
# closed gate passes no edge that the change could meet.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
modes = ["func"]
reason = "asynchronous catch of the core reset, which also opens the always-on clock gate, then two plain stages"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_core_sync.stage1"]
modes = ["func"]
stages = 3
reason = "asynchronous catch, then assertion and release through two plain stages in the core domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.stage1", "u_reg_rst_sync.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer in the register port domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg.req_to_core", "u_reg.core_ack"]
reason = "register port request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg.write_hold", "u_reg.addr_hold", "u_reg.wdata_hold", "u_reg.core_rdata"]
reason = "held stable from the request until its acknowledge is seen, and read only behind the synchronized level"

# The ECO changes the function, so logic is not kept. The third stages are new sinks on the
# branch of their synchronizer, whose buffers stay as they were.
[frozen]
start = "build/flow/results/asap7/evsched/b/6_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_rst_sync.stage3$_DFF_P_", "u_reg_rst_core_sync.stage3$_DFF_P_"]
reason = "the C stepping is a functional ECO on the routed B database with its clock tree, macros and pins frozen, and each synchronizer on the always-on branch gains a third flop on its own clock net"

# at most 3% of the 96,756 placed B instances without taps and fill
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 2902

# committed abstract and timing models, which make update-views renews from the built ones
[[rebuilt]]
committed = "views/C/evsched.lef"
built = "build/views/C/evsched.lef"

[[rebuilt]]
committed = "views/C/evsched_SS.lib"
built = "build/views/C/evsched_SS.lib"

[[rebuilt]]
committed = "views/C/evsched_TT.lib"
built = "build/views/C/evsched_TT.lib"

[[rebuilt]]
committed = "views/C/evsched_FF.lib"
built = "build/views/C/evsched_FF.lib"
