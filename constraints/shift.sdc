source /opt/signoff/sdc.tcl

set shift_period 10000
# a speed grade sets its own bound on the crossings, one core period, before it sources this file
if {![info exists crossing_bound]} {
    set crossing_bound 1111
}

# core clock at shift speed
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 6 [get_clocks clk]

# register port clock at shift speed
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks reg_clk]
set_clock_uncertainty -hold 6 [get_clocks reg_clk]

# shift mode opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# shift mode selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]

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

# core chains and every core-domain port
set core_in [get_ports {xchg_valid xchg_data[*] ret_valid[*] ret_cone[*] ret_changed[*] ret_last[*] iss_credit[*] step_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_out [get_ports {xchg_ready xchg_link_up ret_credit[*] iss_valid[*] iss_block[*] iss_link_up step_done scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_side -max 4000 $core_in
set_input_delay {*}$core_side -min 0 $core_in
set_output_delay {*}$core_side -max 4000 $core_out
set_output_delay {*}$core_side -min 0 $core_out

# register port chain and ports
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[16]}]
set register_out [get_ports {reg_ack reg_rdata[*] scan_out[16]}]
set_input_delay {*}$reg_side -max 4000 $register_in
set_input_delay {*}$reg_side -min 0 $register_in
set_output_delay {*}$reg_side -max 4000 $register_out
set_output_delay {*}$reg_side -min 0 $register_out

# both clocks come from the tester in shift but stay asynchronous by design, so their crossings keep the functional bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the register port synchronizers are no timed path in shift either
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets are asserted asynchronously, and in shift they also pass the synchronizer bypass
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
