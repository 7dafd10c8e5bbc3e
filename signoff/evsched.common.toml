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

[power]
mode = "func"
# assumed bump sites, 16 um pads on a 50 um grid for each rail, each fed at three points of the M9 strap
# under it; make feed-points writes these two lines from the routed layout
sources.VDD = [["M9", 18.580, 20.080], ["M9", 18.580, 26.080], ["M9", 18.580, 32.080], ["M9", 18.580, 70.080], ["M9", 18.580, 76.080], ["M9", 18.580, 82.080], ["M9", 18.580, 120.080], ["M9", 18.580, 126.080], ["M9", 18.580, 132.080], ["M9", 68.580, 20.080], ["M9", 68.580, 26.080], ["M9", 68.580, 32.080], ["M9", 68.580, 70.080], ["M9", 68.580, 76.080], ["M9", 68.580, 82.080], ["M9", 68.580, 120.080], ["M9", 68.580, 126.080], ["M9", 68.580, 132.080], ["M9", 118.580, 20.080], ["M9", 118.580, 26.080], ["M9", 118.580, 32.080], ["M9", 118.580, 70.080], ["M9", 118.580, 76.080], ["M9", 118.580, 82.080], ["M9", 118.580, 120.080], ["M9", 118.580, 126.080], ["M9", 118.580, 132.080], ["M9", 168.580, 20.080], ["M9", 168.580, 26.080], ["M9", 168.580, 32.080], ["M9", 168.580, 70.080], ["M9", 168.580, 76.080], ["M9", 168.580, 82.080], ["M9", 168.580, 120.080], ["M9", 168.580, 126.080], ["M9", 168.580, 132.080], ["M9", 218.580, 20.080], ["M9", 218.580, 26.080], ["M9", 218.580, 32.080], ["M9", 218.580, 70.080], ["M9", 218.580, 76.080], ["M9", 218.580, 82.080], ["M9", 218.580, 120.080], ["M9", 218.580, 126.080], ["M9", 218.580, 132.080]]
sources.VSS = [["M9", 6.080, 45.080], ["M9", 6.080, 51.080], ["M9", 6.080, 57.080], ["M9", 6.080, 95.080], ["M9", 6.080, 101.080], ["M9", 6.080, 107.080], ["M9", 6.080, 145.080], ["M9", 6.080, 151.080], ["M9", 6.080, 157.080], ["M9", 56.080, 45.080], ["M9", 56.080, 51.080], ["M9", 56.080, 57.080], ["M9", 56.080, 95.080], ["M9", 56.080, 101.080], ["M9", 56.080, 107.080], ["M9", 56.080, 145.080], ["M9", 56.080, 151.080], ["M9", 56.080, 157.080], ["M9", 106.080, 45.080], ["M9", 106.080, 51.080], ["M9", 106.080, 57.080], ["M9", 106.080, 95.080], ["M9", 106.080, 101.080], ["M9", 106.080, 107.080], ["M9", 106.080, 145.080], ["M9", 106.080, 151.080], ["M9", 106.080, 157.080], ["M9", 156.080, 45.080], ["M9", 156.080, 51.080], ["M9", 156.080, 57.080], ["M9", 156.080, 95.080], ["M9", 156.080, 101.080], ["M9", 156.080, 107.080], ["M9", 156.080, 145.080], ["M9", 156.080, 151.080], ["M9", 156.080, 157.080], ["M9", 206.080, 45.080], ["M9", 206.080, 51.080], ["M9", 206.080, 57.080], ["M9", 206.080, 95.080], ["M9", 206.080, 101.080], ["M9", 206.080, 107.080], ["M9", 206.080, 145.080], ["M9", 206.080, 151.080], ["M9", 206.080, 157.080]]
