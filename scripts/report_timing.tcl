foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built [expr {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)}]
read_sdc $::env(MODE_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set mode $::env(MODE)
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $setup_wns $setup_tns $hold_wns]

# worst failing endpoints grouped by the unit that holds the endpoint
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [$path pin]]
    set unit [lindex [split $endpoint "./"] 0]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
        dict set units $unit [list $slack $endpoint [get_full_name [$path startpoint]]]
    }
    dict lappend counts $unit 1
}
puts "unit | failing endpoints | worst slack (ps) | worst endpoint | its startpoint"
dict for {unit worst} $units {
    lassign $worst slack endpoint startpoint
    puts [format "%s | %d | %.1f | %s | %s" $unit [llength [dict get $counts $unit]] $slack $endpoint $startpoint]
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
