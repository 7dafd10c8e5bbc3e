# one corner is loaded in each session, since with several the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top
set corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] load_view_timing.tcl]

write_timing_model -library_name evsched_$corner -cell_name evsched $::env(VIEW_DIR)/evsched_$corner.lib
