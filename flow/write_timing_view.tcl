# one corner is loaded in each session, since with several the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top
set corner $::env(VIEW_CORNER)

read_db $::env(LAYOUT_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name evsched_$corner -cell_name evsched $::env(VIEW_DIR)/evsched_$corner.lib
