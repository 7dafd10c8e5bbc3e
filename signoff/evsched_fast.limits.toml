kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_slew_ns = 0.090
max_delay_ns = 1.000

# core clock of the 1.0 GHz grade and register port clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# scan shift
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# exchange
[[timing.port]]
name = ["xchg_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# evaluation returns
[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# issue ports
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# step control
[[timing.port]]
name = ["step_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets and test ports in func
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
# macro power scaled from 900 MHz to 1.0 GHz
macro_mw.fakeram_256x128 = 3.333
macro_mw.fakeregfile_128x64 = 1.667

# sustained mark rate against the mark network width
[[goal]]
figure = "mark_efficiency"
value = "bench_mark_rate / bench_mark_lanes"
min = 0.95

[[goal]]
figure = "bench_mark_lanes"
min = 12
max = 24

# uncontended return to first dependent issue, in core cycles
[[goal]]
figure = "bench_return_latency"
max = 7

# outline of the A stepping: die 256.932 x 184.14 um from the 50% utilization floorplan
[[goal]]
figure = "die_area_um2"
min = 47300
max = 47320
