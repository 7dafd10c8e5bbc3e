source [file join [file dirname [info script]] func.sdc]

# end-of-life reliability rule
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]
# on every net, clock pins included
set_max_transition 90 [current_design]
