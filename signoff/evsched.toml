include = "signoff/evsched.limits.toml"
design = "design.json"

# the constraint audit traces every port before and after each exception, which took over an hour
# on the first routed layout of about 146,000 cells
patience = 6

[files]
synth = "build/flow/synth/evsched.v"
def = "build/flow/results/asap7/evsched/base/6_final.def"
gds = "build/flow/results/asap7/evsched/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer in each receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg.req_to_core", "u_reg.core_ack"]
reason = "register port request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg.write_hold", "u_reg.addr_hold", "u_reg.wdata_hold", "u_reg.core_rdata"]
reason = "held stable from the request until its acknowledge is seen, and read only behind the synchronized level"

[power]
mode = "func"
# assumed bump sites, 16 um pads on a 50 um grid for each rail, each fed at three points of the M9 strap under it
sources.VDD = [["M9", 18.58, 20.08], ["M9", 18.58, 26.08], ["M9", 18.58, 32.08], ["M9", 18.58, 70.08], ["M9", 18.58, 76.08], ["M9", 18.58, 82.08], ["M9", 18.58, 120.08], ["M9", 18.58, 126.08], ["M9", 18.58, 132.08], ["M9", 18.58, 170.08], ["M9", 18.58, 176.08], ["M9", 18.58, 182.08], ["M9", 68.58, 20.08], ["M9", 68.58, 26.08], ["M9", 68.58, 32.08], ["M9", 68.58, 70.08], ["M9", 68.58, 76.08], ["M9", 68.58, 82.08], ["M9", 68.58, 120.08], ["M9", 68.58, 126.08], ["M9", 68.58, 132.08], ["M9", 68.58, 170.08], ["M9", 68.58, 176.08], ["M9", 68.58, 182.08], ["M9", 118.58, 20.08], ["M9", 118.58, 26.08], ["M9", 118.58, 32.08], ["M9", 118.58, 70.08], ["M9", 118.58, 76.08], ["M9", 118.58, 82.08], ["M9", 118.58, 120.08], ["M9", 118.58, 126.08], ["M9", 118.58, 132.08], ["M9", 118.58, 170.08], ["M9", 118.58, 176.08], ["M9", 118.58, 182.08], ["M9", 168.58, 20.08], ["M9", 168.58, 26.08], ["M9", 168.58, 32.08], ["M9", 168.58, 70.08], ["M9", 168.58, 76.08], ["M9", 168.58, 82.08], ["M9", 168.58, 120.08], ["M9", 168.58, 126.08], ["M9", 168.58, 132.08], ["M9", 168.58, 170.08], ["M9", 168.58, 176.08], ["M9", 168.58, 182.08], ["M9", 218.58, 20.08], ["M9", 218.58, 26.08], ["M9", 218.58, 32.08], ["M9", 218.58, 70.08], ["M9", 218.58, 76.08], ["M9", 218.58, 82.08], ["M9", 218.58, 120.08], ["M9", 218.58, 126.08], ["M9", 218.58, 132.08], ["M9", 218.58, 170.08], ["M9", 218.58, 176.08], ["M9", 218.58, 182.08], ["M9", 268.58, 20.08], ["M9", 268.58, 26.08], ["M9", 268.58, 32.08], ["M9", 268.58, 70.08], ["M9", 268.58, 76.08], ["M9", 268.58, 82.08], ["M9", 268.58, 120.08], ["M9", 268.58, 126.08], ["M9", 268.58, 132.08], ["M9", 268.58, 170.08], ["M9", 268.58, 176.08], ["M9", 268.58, 182.08]]
sources.VSS = [["M9", 6.08, 45.08], ["M9", 6.08, 51.08], ["M9", 6.08, 57.08], ["M9", 6.08, 95.08], ["M9", 6.08, 101.08], ["M9", 6.08, 107.08], ["M9", 6.08, 145.08], ["M9", 6.08, 151.08], ["M9", 6.08, 157.08], ["M9", 56.08, 45.08], ["M9", 56.08, 51.08], ["M9", 56.08, 57.08], ["M9", 56.08, 95.08], ["M9", 56.08, 101.08], ["M9", 56.08, 107.08], ["M9", 56.08, 145.08], ["M9", 56.08, 151.08], ["M9", 56.08, 157.08], ["M9", 106.08, 45.08], ["M9", 106.08, 51.08], ["M9", 106.08, 57.08], ["M9", 106.08, 95.08], ["M9", 106.08, 101.08], ["M9", 106.08, 107.08], ["M9", 106.08, 145.08], ["M9", 106.08, 151.08], ["M9", 106.08, 157.08], ["M9", 156.08, 45.08], ["M9", 156.08, 51.08], ["M9", 156.08, 57.08], ["M9", 156.08, 95.08], ["M9", 156.08, 101.08], ["M9", 156.08, 107.08], ["M9", 156.08, 145.08], ["M9", 156.08, 151.08], ["M9", 156.08, 157.08], ["M9", 206.08, 45.08], ["M9", 206.08, 51.08], ["M9", 206.08, 57.08], ["M9", 206.08, 95.08], ["M9", 206.08, 101.08], ["M9", 206.08, 107.08], ["M9", 206.08, 145.08], ["M9", 206.08, 151.08], ["M9", 206.08, 157.08], ["M9", 256.08, 45.08], ["M9", 256.08, 51.08], ["M9", 256.08, 57.08], ["M9", 256.08, 95.08], ["M9", 256.08, 101.08], ["M9", 256.08, 107.08], ["M9", 256.08, 145.08], ["M9", 256.08, 151.08], ["M9", 256.08, 157.08]]
