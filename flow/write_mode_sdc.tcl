# the budgets are written against the register clock pin that at_mean_arrival picks at the slow
# corner, so the written file needs none of the project's procedures
source [file join [file dirname [info script]] load_view_timing.tcl]

write_sdc -no_timestamp -digits 3 $::env(VIEW_DIR)/evsched_$::env(VIEW_MODE).sdc
