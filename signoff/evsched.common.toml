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
