read_db $::env(LAYOUT_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
