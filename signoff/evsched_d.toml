include = ["signoff/evsched.limits.toml", "signoff/evsched.power.toml"]
design = "eco/design_d.json"

# the constraint audit traces every port before and after each exception, which took over an hour
# on the first routed layout of about 146,000 cells
patience = 6

[files]
synth = "build/flow/synth_d/evsched.v"
def = "build/flow/results/asap7/evsched/d/6_final.def"
gds = "build/flow/results/asap7/evsched/d/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_d.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_d.sdc"]

# The shared macros, ports and scan entries stand here rather than by including the common file of A
# and B, because the first crossing entry that matches takes a crossing, and included entries come
# first, so the shared reset entry would take the reset pins of C's synchronizers, which D has too.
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

# a full pass of the bitmap, 256 occupied words in four banks, from the first block's issue to the last
[[goal]]
figure = "bench_full_pass_cycles"
max = 64

# committed abstract and timing models, which make update-views renews from the built ones
[[rebuilt]]
committed = "views/D/evsched.lef"
built = "build/views/D/evsched.lef"

[[rebuilt]]
committed = "views/D/evsched_SS.lib"
built = "build/views/D/evsched_SS.lib"

[[rebuilt]]
committed = "views/D/evsched_TT.lib"
built = "build/views/D/evsched_TT.lib"

[[rebuilt]]
committed = "views/D/evsched_FF.lib"
built = "build/views/D/evsched_FF.lib"
