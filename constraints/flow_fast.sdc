# 1.0 GHz grade: the port budgets keep their share of the core period
set core_period 1000
set exchange_budget 450
set evaluation_budget 400
set step_budget 500

source [file join [file dirname [info script]] flow.sdc]

# end-of-life reliability rule
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]
# on every net, clock pins included
set_max_transition 90 [current_design]
