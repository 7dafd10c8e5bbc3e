source [file join [file dirname [info script]] load_layout.tcl]

set_propagated_clock [all_clocks]
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)
report_activity_annotation
report_power -digits 6
