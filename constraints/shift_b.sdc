source [file join [file dirname [info script]] shift.sdc]

# end-of-life reliability rule of the B stepping
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]
# on data paths only, since the clock tree is frozen and keeps the A limit
set_max_transition 90 -data_path [all_clocks]
