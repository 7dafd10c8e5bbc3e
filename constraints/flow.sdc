source /opt/signoff/sdc.tcl

# a speed grade sets its period and port budgets before it sources this file
foreach {name value} {core_period 1111 exchange_budget 500 evaluation_budget 445 step_budget 555} {
    if {![info exists $name]} {
        set $name $value
    }
}
set reg_period 10000

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 6 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks reg_clk]
set_clock_uncertainty -hold 6 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have typical views only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# design rules
set_max_transition 120 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_side [at_mean_arrival clk]
set reg_side [at_mean_arrival reg_clk]

# exchange
set exchange_in [get_ports {xchg_valid xchg_data[*]}]
set exchange_out [get_ports {xchg_ready xchg_link_up}]
set_input_delay {*}$core_side -max $exchange_budget $exchange_in
set_input_delay {*}$core_side -min 0 $exchange_in
set_output_delay {*}$core_side -max $exchange_budget $exchange_out
set_output_delay {*}$core_side -min 0 $exchange_out

# evaluation returns and issue
set evaluation_in [get_ports {ret_valid[*] ret_cone[*] ret_changed[*] ret_last[*] iss_credit[*]}]
set evaluation_out [get_ports {ret_credit[*] iss_valid[*] iss_block[*] iss_link_up}]
set_input_delay {*}$core_side -max $evaluation_budget $evaluation_in
set_input_delay {*}$core_side -min 0 $evaluation_in
set_output_delay {*}$core_side -max $evaluation_budget $evaluation_out
set_output_delay {*}$core_side -min 0 $evaluation_out

# step control
set_input_delay {*}$core_side -max $step_budget [get_ports step_start]
set_input_delay {*}$core_side -min 0 [get_ports step_start]
set_output_delay {*}$core_side -max $step_budget [get_ports step_done]
set_output_delay {*}$core_side -min 0 [get_ports step_done]

# register port
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_side -max 5000 $register_in
set_input_delay {*}$reg_side -min 0 $register_in
set_output_delay {*}$reg_side -max 5000 $register_out
set_output_delay {*}$reg_side -min 0 $register_out

# test controls stay live here, so that shift paths and the scan enable tree are repaired with the rest.
# they are static in operation, so they are given the clock edge rather than a share of the cycle.
set_input_delay {*}$core_side -max 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_side -min 0 [get_ports {test_mode scan_en}]

# core scan chains
set core_test_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_side -max 400 $core_test_in
set_input_delay {*}$core_side -min 0 $core_test_in
set_output_delay {*}$core_side -max 400 $core_test_out
set_output_delay {*}$core_side -min 0 $core_test_out

# register port scan chain
set_input_delay {*}$reg_side -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$reg_side -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$reg_side -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$reg_side -min 0 [get_ports {scan_out[16]}]

# register port crossings. The request and acknowledge levels pass two-flop synchronizers, and the
# address, data and read data are held stable while they do, so each path is bounded by one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets are asserted asynchronously and released through their own synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
