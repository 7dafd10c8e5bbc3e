# the budgets are written against the register clock pin that at_mean_arrival picks at the slow
# corner, so the written file needs none of the project's procedures
read_db $::env(LAYOUT_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_sdc -no_timestamp -digits 3 $::env(VIEW_DIR)/evsched_$::env(VIEW_MODE).sdc
